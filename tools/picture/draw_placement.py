"""Placement picture of a block as a PNG: macros, cells, and scan flops coloured by chain from a SCANDEF."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45,
           0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0x800000, 0xaaffc3, 0x808000, 0x000075]


def read_chains(path):
    chain_of = {}
    if not path:
        return chain_of
    text = open(path).read()
    for match in re.finditer(r"-\s+(\S+)\s*(.*?);", text, re.S):
        name, body = match.group(1), match.group(2)
        chain = re.sub(r"_\d+$", "", name)
        for inst in re.findall(r"\n\s*(\S+)\s*\(\s*IN", body):
            chain_of[inst] = chain
    return chain_of


def main():
    boxes_path, scandef_path, out_path = sys.argv[1], sys.argv[2] if sys.argv[2] != "-" else None, sys.argv[3]
    chain_of = read_chains(scandef_path)
    chains = sorted(set(chain_of.values()))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {"die": layout.layer(1, 0), "cell": layout.layer(2, 0), "macro": layout.layer(3, 0),
              "flop": layout.layer(4, 0)}
    for index, chain in enumerate(chains):
        layers[chain] = layout.layer(10 + index, 0)

    for line in open(boxes_path):
        name, master, x0, y0, x1, y1, kind = line.rstrip("\n").split("\t")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        layer = layers["die"] if name == "die" else layers.get(chain_of.get(name), layers[kind])
        top.shapes(layer).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placement"
    colours = {"die": 0x000000, "cell": 0xc8c8c8, "macro": 0x505050, "flop": 0x202020}
    for index_chain, chain in enumerate(chains):
        colours[chain] = PALETTE[index_chain % len(PALETTE)]
    for key, layer in layers.items():
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 0 if key in ("macro", "cell") or key in chains else 1
        if key == "die":
            props.dither_pattern = 1
            props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out_path, 700, 700)


main()
