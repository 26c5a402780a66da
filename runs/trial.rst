Run trial: first pass to GDS
============================

RTL of commit 6e4bf3e, flow of commit 6e8090e, 8 threads, the first-estimate outline (2004.00 by 1334.34 um
core). The build folder of this run was lost with its machine, so the figures below are those noted from its
reports and from ``signoff run signoff/dce.toml`` before the loss. No log lines survive.

Result
------

The run reached ``6_final.gds``. Synthesis gave 38,542 cells with the six macros, of which about 8,056 were
synthesis buffers, and sign-off counted 30,476 logic cells. Utilization after detailed placement was 52.1% with a
334.4 um spine. Worst setup slack was +0.44 ns after placement, -0.003 ns at global route and +0.39 ns in the
final report. Detailed routing left no DRC. The flow's IR-drop estimate was 8.9 mV on VDD and 24 mV on VSS.

Sign-off passed lock, design, size, placement, antenna, bench, grid, coverage, macros, slack (39 of 39 items,
both modes, both corners), corners, exceptions, clocks, constrained, sdc, routing and mutants. DRC and LVS had
not finished when the machine stopped.

Failures and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Failure
     - Cause
     - Fix (commit)
   * - ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and ``gatesim`` stopped on the final
       netlist; ``parasitics`` failed on six nets
     - ``flow/macro_clock.tcl`` gave each macro clock buffer the name of its own output net, so the written
       netlist declared one name twice
     - buffers renamed ``macro_clock_buffer_*`` (39d9793)
   * - ``electrical``: slew on 14 pins (worst 2.95 ns against 2.507 ns at a correlator product register) and
       load on ``u_acc_pong`` ``A_DOUT[1]`` and ``A_DOUT[44]`` (92 fF against 64 fF)
     - the repairs ran on estimated wires, and the extracted wires of the long macro output nets came out
       longer
     - ECO stage on the routed database, repaired against extracted parasitics
   * - ``electrical``: ten scan ports met a flop's pin with no buffer
     - scan ports are stitched after the flow buffers the ports
     - a buffer beside each scan pin at stitching (39d9793)
   * - the outline re-derived from the present netlist left a 289.76 um spine, narrower than the north pin field
       at six tracks (293.76 um)
     - pin pitch
     - north pins five tracks apart, 244.80 um (39d9793)
   * - the outline script did not count the floorplan's 5,080 tie cells
     - synthesis shares one tie cell among many pins
     - tied pins counted (39d9793)

Runtimes on 8 threads: synthesis 76 s, global placement 443 s, resizing 106 s, detailed placement 116 s, clock
tree 264 s, global route 527 s.
