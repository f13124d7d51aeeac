Closure at 1 GHz
================

These runs took the folded 1.1 RTL to a core period of 1.000 ns and decided
the RTL changes of release 2.0. Each row is the flow's own report at SS with
5% OCV, the macros' 10% derate and the 1 GHz constraints
(``CORE_PERIOD_PS`` at its default of 1000). Placed rows have ideal clocks
and estimated wires, the clock tree row propagated clocks, and the routed
rows the place-and-route tool's own extraction. Every run used eight threads.

Before the RTL changes
----------------------

The folded 1.1 RTL synthesized to 21,655 cells at the 1 GHz constraints.
The first placement still sized the core from the synthesized area, which
gave a 325.728 um die, 0.756 um wider than the outline fixed at RTL freeze.
The floorplan now takes that outline (5,978 sites by 240 rows) and reports
the starting utilization against it: 50.1% for the folded 1.1 RTL.

Both placements failed or nearly failed on the path that limits 1.0, from
the skid buffer's head flag through ``advance`` into the packer's unit
counter::

    Startpoint: u_ingress.skid_head$_DFF_P_
    Endpoint: u_packer.unit_number[23]$_DFF_P_
      0.112  _22963_/Y (INVx2_ASAP7_75t_SL)       head select, 16 loads
      0.408  _23011_/Y (INVx2_ASAP7_75t_SL)       advance formed
      0.599  rebuffer2519/Y (INVx5_ASAP7_75t_SL)  carried east, about 200 um
      0.954  u_packer.unit_number[23]/D           24-bit increment
     -0.010  slack (VIOLATED)

The reset bound to ``sec_ready`` kept 0.110 ns with ideal clocks, but its
logic from the pin took 381 ps against the 213 ps that the 1 GHz grade
leaves once the clock tree moves the pin's arrival.

The RTL changes
---------------

The changes of the specification's section on the 2.0 timing changes went
in together: the registered beat decision with a third skid entry, the
six-word packer queue with its marker hold, the bank's subtract in the
lookup stage and the port copies of the core synchronizer. Synthesis gave
22,867 cells (4,804 registers) and a starting utilization of 51.0%.

The first placement met at +0.050 ns. The ``advance`` path was gone: the
worst paths lay inside the packer (``word_index`` to ``unit_number``) and
in bank 0 (macro read to ``upd_offset``, +0.089 ns). The reset path to
``sec_ready`` had grown instead, to 427 ps of logic from ``rst_unit_n`` on
the east edge. It did not pass through the new copy of the synchronizer:
synthesis had mapped the copy's scan-mode multiplexer to an ``OA222`` with
a consensus term, through which the pins' bypass stays sensitized with
``scan_mode`` held at 0. The copies were rewritten as
``port_stage2 | (scan_mode & rst_a_n)``, equal to the multiplexer because
the pins clear the copies in scan mode, and whose scan term is a constant
in the functional mode. The path then left the worst list.

The skid and queue reads were then written with a defined entry for the
indexes that never occur (3 in the skid, 6 and 7 in the queue), since the
hunt mutant proof's induction failed on the undefined read of skid entry 3
(``register window equal``). This changed no function (bench 16 of 16 at
both periods).

First sign-off at 1 GHz
-----------------------

The whole 1 GHz sign-off of that layout failed one check::

    FAIL  crossings    5 of 6 items passed, 160 s
        fail reset/rst_core_n: rst_unit_n to u_core_reset.reset_stage1: stage 1 of 2
        (u_core_reset.reset_stage1) must feed one flip-flop of its own clock and nothing
        else, and feeds u_core_reset.g_port.port_stage2[0],
        u_core_reset.g_port.port_stage2[1], u_core_reset.reset_stage2

The copies of the second stage sampled the first stage beside
``reset_stage2``, the case that the review of the timing changes had also
raised (row F1 of the review table): two flops that sample one first stage
can release a cycle apart. The copies were removed. The port gates now take
``reset_stage2`` itself, as ``reset_stage2 | (scan_mode & rst_a_n)``, and
its only other load is the scan-mode multiplexer that drives the reset
tree, so the gates still sit ahead of the tree. The run was stopped after
the layout changed under it, before its mutant check had finished. Its
other checks had passed, slack at 42 of 42 items.

The port gate on the second stage
---------------------------------

Synthesis gave 22,732 cells (4,802 registers, 3,310.8 um2) and a starting
utilization of 51.1%. The layout-rules check of the ECO stage's output then
found one trunk net with wire on M4 just beyond pin access::

    clknet_0__05610_: wire on M4 from (135.648, 32.592) to (135.768, 32.616), 0.120 um outside pin access
    layout_rules: FAIL trunk_below_m5 4 reserved_track 0 unpadded 0

It is a jog between two vias of the stack down to the input of
``clkbuf_1_0_0__05610_``, placed 0.55 to 0.62 um from the pin where the
check allows 0.5 um. The earlier layout had none. The ECO stage now runs the
check on its output and routes each trunk net that it names once more in
the finished layout (``flow/trunk_reroute.tcl``). The net then came out
within pin access, the router reported 0 violations, and the check passed.

=================================  =========  =========  =========  =========  ======  ========
Run                                Stage      Worst      TNS        Hold       SLVT    Cells
=================================  =========  =========  =========  =========  ======  ========
1.1 RTL, outline from the area     placed     -0.010 ns  -0.010 ns  +0.006 ns  8.4%    23,707
1.1 RTL, fixed outline             placed     +0.016 ns  0          +0.006 ns  6.1%    23,634
2.0 RTL, multiplexer port gate     placed     +0.050 ns  0          +0.005 ns  13.3%   24,700
2.0 RTL, OR port gate              placed     +0.098 ns  0          +0.008 ns  14.9%   24,593
                                   routed     +0.066 ns  0          +0.012 ns  1.7%    31,184
2.0 RTL, defined reads             placed     -0.008 ns  -0.008 ns  +0.008 ns  6.3%    24,478
                                   tree       +0.097 ns  0          +0.012 ns  3.4%    30,667
                                   routed     +0.089 ns  0          +0.015 ns  3.4%    30,584
                                   ECO        +0.097 ns  0          +0.012 ns  3.4%    30,667
2.0 RTL, port gate on stage 2      placed     +0.078 ns  0          +0.007 ns  15.9%   24,538
                                   tree       +0.026 ns  0          +0.012 ns  2.3%    30,390
                                   routed     +0.024 ns  0          +0.002 ns  2.3%    30,390
                                   ECO        +0.035 ns  0          +0.013 ns  2.2%    31,678
2.0 RTL, defined reads, 2          placed     +0.085 ns  0          +0.006 ns  17.2%   24,651
                                   tree       +0.041 ns  0          +0.013 ns  1.6%    30,129
                                   routed     +0.035 ns  0          +0.003 ns  1.6%    30,129
                                   ECO        +0.033 ns  0          +0.013 ns  1.7%    31,390
2.0 RTL, pins close the ports      placed     +0.092 ns  0          +0.005 ns  15.7%   24,528
                                   tree       -0.066 ns  -0.066 ns  +0.010 ns  1.6%    29,623
                                   ECO        -0.004 ns  -0.004 ns  +0.014 ns  3.2%    30,962
2.0 RTL, repair margin 25 ps       tree       -0.064 ns  -0.064 ns  +0.010 ns  2.0%    29,887
                                   routed     -0.013 ns  -0.013 ns  +0.015 ns  2.4%    30,858
                                   ECO        +0.014 ns  0          +0.014 ns  2.4%    31,194
=================================  =========  =========  =========  =========  ======  ========

The final RTL
-------------

The project's equivalence check of that layout stopped before its proof::

    equivalence: FAIL can't run: the reference holds unknowns or latches
    x Const in coronet_pua
    x Index in coronet_pua
    x u_packer.fifo_wr_last
    x u_packer.fifo_wr_data

The packer read its six-entry queue with a 3-bit pointer, and stepped the
queue tail in a ``case`` whose ``default`` kept the register, which the
reference reads as a multiplexer with an unknown default. The skid reads
sat in a function that read the entries outside its arguments, which a
simulator does not follow in a continuous assignment, although every bench
run had passed. The queue and the skid are now read by explicit
multiplexers and the tail steps with one enable and one expression. The
reference then had no finding, the bench passed 16 of 16 at both periods,
and synthesis gave 22,827 cells (4,802 registers, 3,314.3 um2), 51.1% of
the outline. This layout needed no trunk reroute.

The reset bound at the ports
----------------------------

``make worst-paths`` on that layout listed no path from ``rst_core_n`` to
``sec_ready`` or ``map_valid`` in the functional mode (``none found``); the
shift mode's paths ran through the scan term. With the gates fed by
``reset_stage2``, the pins reach the ports only through that flop's
asynchronous clear, and neither timer follows a clear to the flop's output,
so the 213 ps bound was not checked at all. A hand count on the routed
layout at SS, with the sign-off run's parasitics, gave 137 ps from the pin
to the clear pin (through a slow ``HB1xp67`` repair buffer), about 90 ps
through the flop and 177 ps from its output to ``sec_ready``: about 400 ps.
In 1.x the timed path had been the scan bypass through the reset tree's
multiplexer, which took the same wire.

The gates now close from the pins, ``rst_a_n & (reset_stage2 |
scan_mode)``, and open from ``reset_stage2`` as before, so the bound is a
timed path of two gates and the wire (review row F3). The flow then timed
it at +0.048 ns to ``sec_ready`` and +0.056 ns to ``map_valid`` after the
ECO stage. The bench passed 16 of 16 at both periods, with ``sec_ready``
rising on the second core edge after each reset as before.

The whole 1 GHz sign-off of that layout then failed its crossings check::

    FAIL  crossings    5 of 6 items passed, 112 s
        fail reset/rst_core_n: rst_unit_n reaches u_fifo.u_gate_read.u_icg.ENA, which is no
        flip-flop, rst_unit_n reaches u_ingress.g_skid[0].u_gate.u_icg.ENA, which is no
        flip-flop, ... and 165 more

The skid took words by ``sec_valid & sec_ready``, so the pins now reached
the skid's clock gates and pointers, and through them the rest of the
pipeline, without the synchronizer. The skid now takes a word by
``sec_valid & ready_q & rst_n``, with the synchronized reset, and only the
port sees the pins.

The same layout showed the stray trunk wire again, on another net
(``clknet_1_0_0__05611_``, 0.31 um of M4 beyond pin access), and the
reroute gave the same wire twice. Without the tree's double-spacing rule
the net routed within pin access, so the reroute step now drops that rule
from the nets it routes again.

With the skid on the synchronized reset, the 1 GHz sign-off passed its
crossings check and failed one slack item::

    FAIL  slack        41 of 42 items passed, 141 s
        fail output_setup/func/SS: -0.012209 ns (at least 0), rst_core_n to sec_ready

The path from ``rst_core_n`` on the south edge to ``sec_ready`` on the west
edge took 213 ps of logic in the flow (two buffers at the pin, the pins'
AND, the gate, four repeaters across about 165 um, the port's NOR and
buffer) against a budget of 213 ps, and sign-off read it 8.5 ps slower
than the flow. Setup repair after the tree now aims 25 ps above zero
(``setup_margin``). The path then met at +0.014 ns in the flow after the
ECO stage, ``map_valid`` at +0.045 ns.

Worst is the worst setup slack over every path group, the reset bounds
included, and hold on placed rows is with ideal clocks. The placement with the defined
reads missed by 8 ps on one endpoint, from the encoder's ``enc_nbits``
through the packer's word count into ``unit_number[23]``, which is within
1% of the period and inside the 5% that the plan allows before the clock
tree. The tree's repair closed it. SLVT falls after the tree because the
flow's repair trades SLVT cells back to LVT where slack allows. Two runs whose
RTL differed only in the defined reads, which change no function, ended
31 ps apart after the ECO (+0.066 and +0.097 ns), so slack moves of that
size say little about a change.

The final layout's clock trees, by the flow's report: ``clk_core``
296.4 ps of insertion and 42.7 ps of skew over 4,607 registers, ``clk_unit``
105.4 ps and 26.7 ps. The router finished with 0 violations and 231,789 um
of wire (1.1: 223,347 um), and the ECO stage added 336 cells. No trunk net
needed a second route. Trunk clock wire below M5 outside pin access, wire
on reserved tracks and unpadded listed cells were 0, 0 and 0. Synthesis
gave 22,694 cells (4,802 registers, 3,307.7 um2), 51.0% of the outline.

The 1.1 layout at 1 GHz
-----------------------

``scripts/time_layout.tcl`` times a routed layout at SS with a sign-off
run's parasitics and the functional constraints of one grade. On the 1.1
ECO database with the parasitics of its release run, it gave +0.125 ns on
``clk_core`` and +0.066 ns over every group at 1.111 ns (sign-off: +0.069
ns), and +0.014 ns on ``clk_core`` and -0.045 ns over every group at
1.000 ns, the worst being the reset bound to ``sec_ready``. The 1.1 layout
would therefore have failed the 1 GHz grade on that bound alone.

Not run: a placement with only some of the changes, so the gain of each
change alone is not measured.
