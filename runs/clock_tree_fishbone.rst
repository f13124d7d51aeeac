Fishbone clock tree
===================

clk_core is driven from its south pin by a root buffer on the middle of the band, straight above the pin.
The root drives the M6 spine, which feeds nine rib buffers spaced 36 um apart along the same line, and every
sink of clk_core hangs on the rib nearest to it. The tree builder then builds the tree below each rib and
behind each clock gate. clk_unit gets an ordinary tree from its east pin.

The first build listed the ribs, clk_unit and the 31 clock gates' outputs in one call. The tree builder
balances each listed net alone, so the ribs ended between 17.8 ps and 78.1 ps and the gated branches between
41.6 ps and 147.4 ps, and nothing evened them out. At SS the registers of clk_core were clocked 244.5 ps
apart, and hold repair needed 4,781 buffers (3.7% of the area).

Three changes followed:

- The trees behind the clock gates are built first, and the rib trees in a second call. Each rib's tree
  then ends within 9 ps across its gated and free branches.
- The ribs are balanced by the flow. Each rib buffer whose latest register is clocked early gets buffers
  ahead of it, one for each 30 ps it lacks, until every rib ends within 20 ps of the latest. Four rounds and
  19 buffers serve.
- Each macro's clock pins are driven by a buffer of their own, placed at the macro before the tree is built.
  The kit's macro clock pins load 25 fF each, as much as 50 flops, and hanging them on a leaf net after the
  tree (the first try) delayed that net's registers too and clocked the macros up to 493 ps late.

A fourth change came from a count of the clock cells on the routed block: 253 of the 415 clock buffers were
SLVT, although the tree builder was given LVT buffers alone, since it sizes its cells across every flavor it
has read. Swapping them back to LVT after the tree raised the skew to 71.5 ps, so the SLVT buffers and
inverters are now barred while the trees are built, and the clock cells are dont-touch from then on.

===============================  ===============  ===============  ===============  ===============
clk_core at SS, late arrivals    First build      Ribs balanced    Macro buffers    LVT clock cells
===============================  ===============  ===============  ===============  ===============
Registers, earliest to latest    96.5 to 341.0    254.5 to 335.8   247.4 to 293.8   269.7 to 315.1
Skew                             244.5 ps         81.3 ps          46.4 ps          45.4 ps
Macro clock pins                 not hung         up to 493 ps     247.4 to 289.8   269.7 to 308.1
Hold buffers                     4,781            not repaired     3,835            4,216
===============================  ===============  ===============  ===============  ===============

The spread is that of the latest arrival at every register clock pin, derates included, at the clock tree
stage. clk_unit ends between 96.6 ps and 127.0 ps (30.5 ps). Most of the hold buffers sit on scan shift
paths from one flop's QN to the next one's SI, which are repaired with the test controls free and a margin
of 15 ps.

After routing, on extracted wires, clk_core ends between 251.4 ps and 300.3 ps (48.9 ps) and clk_unit
between 87.8 ps and 117.5 ps. Sign-off gives a mean clk_core latency of 0.266 ns, a clock skew of 31.8 ps
and a clock slew of 22.8 ps. The clock nets above the leaf buffers run on M5 and M6
alone, apart from 12.9 um of pin access on M2 to M4 over 183 nets.
