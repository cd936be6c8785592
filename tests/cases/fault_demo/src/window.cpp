#include <cstdio>

static bool inside_window(double arrival, double mean, double period) {
    double window = 0.05 * period;
    if (window < 30.0) {
        window = 30.0;
    }
    return arrival >= mean - window && arrival <= mean + window;
}

static int chain_length(int flops, int chains, int index) {
    int base = flops / chains;
    return index < flops % chains ? base + 1 : base;
}

static int unused_margin(int value) {
    int margin = value;
    margin = margin * 2;
    return value;
}

int main() {
    int failures = 0;
    failures += !inside_window(130.0, 100.0, 400.0);
    failures += inside_window(131.0, 100.0, 400.0);
    failures += !inside_window(150.0, 100.0, 1000.0);
    failures += chain_length(10, 4, 0) != 3;
    failures += chain_length(10, 4, 2) != 2;
    failures += unused_margin(5) != 5;
    std::printf("%d failures\n", failures);
    return failures == 0 ? 0 : 1;
}
