# Minicore: refine at the repair's margins, with a wirelength budget

Two clean-clone CI runs of the stitched minicore (315 flops, 3 chains, 500 ps) bracket the refine changes of commit
f9cf9c8 and the flow's margin settings of 3922b7d. The first ran commit 3922b7d with the old refine, the second
commit a195a46. Both passed all ten CI steps.

Before, refine's second round stopped at a timed hold slack of 0, and the stock hold repair behind it works to 15 ps
(HOLD_SLACK_MARGIN). The repair then put 84 of its hold buffers on SI pins. Refine now gets the repair's margins from
the flow and its second round pads every hop up to them, so the repair left 3 buffers on SI pins. Refine itself took
four times as many delay cells, partly because the fast corner's clock-to-output had been read as a max delay, which
made every hop look about 7 ps better on hold than it was. The wirelength budget (2%) held all three chains, and the
chains came out 9% shorter than before.

| figure (final layout) | commit 3922b7d | commit a195a46 |
|---|---|---|
| refine delay cells | 35 | 142 |
| refine worst timed hold before routing | 7.694 ps | 15.146 ps |
| refine runtime | 34.1 s | 52.0 s |
| stock hold buffers, all / ending on SI pins | 98 / 84 | 87 / 3 |
| scan wirelength | 980.2 um | 891.8 um |
| design area | 653 um2 | 650 um2 |
| shift hold at FF, worst scan endpoint | +13.1 ps | +13.54 ps |
| shift setup at SS, worst scan endpoint | +72.45 ps | +35.68 ps |
| chain check, flush | pass, pass | pass, pass |

The refine report of the second run gives predicted against timed slack for every hop. Flop-to-flop hops are now
predicted 3 to 5 ps pessimistic on hold and 11 to 15 ps pessimistic on setup, and the scan_in hop 18 ps pessimistic
on hold. Every chain hit its budget (state `held`, 143 to 342 reorder steps refused), so the cap rather than the
cost decides the order on this block. Whether two delay cells per flop against the stock repair's buffers keeps the
full core within 2% of the baseline's cell area is not known until both full flows are routed.
