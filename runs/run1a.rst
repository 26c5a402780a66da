Run run1a: stopped after the clock tree
=======================================

RTL of commit 1407f1c (frozen), flow of commit 39d9793, 8 threads, the outline from the frozen netlist. The run
was stopped in global routing because the crossing check, run on its placed database through
``signoff run signoff/dce.toml --only crossings,structure``, found a synchronizer's first stage feeding the scan
lockup latch::

   FAIL  crossings    6 of 7 items passed, 28 s
           fail reset/presetn: presetn to u_apb_reset.stage1: stage 1 of 2 (u_apb_reset.stage1) must feed one
           flip-flop of its own clock and nothing else, and feeds scan_lockup_7, u_apb_reset.stage2

Chain 7 leads with the APB registers, and the lockup latch follows the last of them. The stitching script kept
every chain from ending on a first stage, but not the APB part of chain 7, whose last register was the APB reset
synchronizer's first stage. With ``scan_en`` held at 0 the other chains' scan inputs are dead, but the latch's D
input is not, so the first stage had a second load in functional mode.

The APB part now ends on a register that is no first stage (commit 9971500), and the run was restarted from
global placement as ``run1``. The same check then passed (7 of 7 items) on ``run1``'s placed database.

Figures up to the clock tree (``4_1_cts.log``) were kept as the first look at the macro clock branch with the
new outline: the macros were clocked 1.65 to 1.99 ns before the registers at the slow corner and 0.77 to 0.95 ns
at the fast one, against the 0.85 ns and 0.35 ns of DR-11.
