Coronet-PUA specification
=========================

Coronet-PUA is the inline-compression write path and program-unit assembler
of the SSD controller. It takes 4 KiB host sectors from the write buffer on
a 32-bit stream at 900 MHz, finds repeats of four bytes or more inside each
sector, writes literal runs and offset-length tokens, packs the tokens of
consecutive sectors into 4 KiB codeword payloads and 48 KiB program units,
and sends the units on a 64-bit stream at 533 MHz. For every sector it also
sends a 96-bit map record to the FTL map engine. The controller carries four
instances, one for each group of flash channels, for 14.4 GB/s of
sequential write. The block is implemented flat, as one level named
``coronet_pua``, on ASAP7.

The ports, packets, token format, units, records and reset rules are given
in the Coronet-PUA interface document. This document covers the
architecture, clocks, floorplan and the sizes and margins that follow from
them, as built in release 1.0. Release 1.1 adds the hunt for a packet start
to the ingress as an ECO on the routed 1.0 layout, with four registers (13
flops) and their logic. The document "Coronet-PUA ECO 1: resynchronization
on sec_last" describes that change, and nothing else in this document moves
with it.

Rate
----

The input carries four bytes a cycle, so a sector takes 1,024 core cycles,
and the block accepts one sector every 1,024 cycles (3.6 GB/s) while the
unit port is free. No unit searches longer than its slot. A bank serves one
lookup a beat and a lane one history read a beat, and a lookup or read that
does not fit is dropped, so its bytes go out as literals. The search depth
changes the compression ratio and never the rate.

The unit port drains eight bytes at 533 MHz (4.26 GB/s) against four bytes
at 900 MHz in, so the tokens may grow a sector by at most 18% at full rate.
An incompressible sector grows by 3.9% (160 bytes of literal-run headers),
which leaves the output margin to absorb unit-port stalls.

Units and pipeline
------------------

=================== ================= =====================================================
Unit                Module            Function
=================== ================= =====================================================
ingress             ``cp_ingress``    Two-entry skid buffer, packet parse, configuration
                                      registers, descriptor, beat and drain control, byte
                                      window, four hashes a beat
crossbar            ``cp_xbar``       Sends each position to its bank and the candidate
                                      back to its lane. The lower position wins a bank
head-table bank x4  ``cp_head_bank``  Read-modify-write of one bucket a beat, forwarding,
                                      valid bits cleared at each sector start
match lane x4       ``cp_match_lane`` History copy, history write schedule, verify
token encoder       ``cp_token_enc``  Greedy parse, match merging, literal runs with a
                                      16-position lookahead, bit stream
packer              ``cp_packer``     Bit offset, 64-bit words, unit cuts, flush padding,
                                      map record fields
map delta           ``cp_map_delta``  Output register of the ``map_`` port
unit FIFO           ``cp_unit_fifo``  Two-clock FIFO around the 128 x 64 macro, with a
                                      128 x 1 flop column for ``unit_last``
unit output         ``cp_unit_out``   Output register of the ``unit_`` port, abort marker
=================== ================= =====================================================

Wrappers hold every macro, clock gate and synchronizer: ``cp_ram_hist``
(256 x 128), ``cp_ram_2p`` (128 x 64, two clocks), ``cp_clock_gate``,
``cp_sync`` and ``cp_reset_sync``.

The pipeline advances by beats. One signal from the ingress enables every
stage, and each stage holds when it is low. The packer lowers it, one cycle
ahead, when the FIFO is nearly full, when its word buffer fills or while it
pads a unit. After a sector's last word, or a flush marker, the ingress
issues drain beats when no word is waiting, until the tail has reached the
packer. A sector's tail therefore gives the same tokens whether the next
sector or drain beats push it out.

The architecture closes two loops in one cycle each. The head-table
read-modify-write completes within four cycles of hashing, with forwarding
from the writes still in flight, so back-to-back hits on one bucket lose no
insert. The packer's bit offset register updates in one cycle from the
beat's token length. Neither loop can be pipelined away, so both are kept
short in logic and placed tight.

Ways per bucket
~~~~~~~~~~~~~~~

The bucket word holds WAYS entries, each a 12-bit position and a 4-bit
check tag. WAYS is the parameter that moves the size most. Three or four
ways fit the 64-bit word with tags. Five fit only without the tag, so every
way then needs a history read and only the first one can be checked. WAYS
is 4, which gives the largest count of the three legal widths (21,412
cells, ``synthesis_final``).

Clocks, resets and modes
------------------------

=========== =================== ===================== ==============================
Clock       Period              Uncertainty (setup,   Domain
                                hold)
=========== =================== ===================== ==============================
clk_core    1.111 ns (900 MHz)  33 ps, 10 ps          All but the FIFO read side and
                                                      the unit port
clk_unit    1.876 ns (533 MHz)  56 ps, 10 ps          FIFO read side, ``cp_unit_out``
=========== =================== ===================== ==============================

The clocks are asynchronous. The only crossings are the FIFO's Gray
pointers, the FIFO words and flags that the pointers qualify, and the reset
pins. Each domain's reset synchronizer is cleared by either pin, so a reset
of one domain resets the whole block.

Two modes are constrained. ``func`` runs both clocks at full rate with
``scan_en`` and ``scan_mode`` at 0. ``shift`` runs both clocks at 10 ns
(100 MHz) with both at 1. There are 16 scan chains. Chains 0 to 14 hold
``clk_core`` flops and chain 15 holds ``clk_unit`` flops, so no chain
changes clock. The reset synchronizers stay out of the chains. Flops are
swapped to scan flops after the floorplan and stitched by location after
global placement.

Memories
--------

================== ====================== ============================== ==========================
Instances          Macro                  Size and ports                 Use
================== ====================== ============================== ==========================
``u_bank[0..3]``   ``fakeregfile_128x64`` 128 x 64, one read and one     128 buckets each
                                          write port on ``clk_core``
``u_lane[0..3]``   ``fakeram_256x128``    256 x 128, one port            One sector of history
``.u_hist``
``u_fifo``         ``fakeregfile_128x64`` 128 x 64, write on             Unit FIFO, 1 KiB
                                          ``clk_core``, read on
                                          ``clk_unit``
================== ====================== ============================== ==========================

The kit's Liberty for both macros is typical only (218 ps access), so the
macros take a 10% derate and every figure that rests on them is an
estimate. The project writes its own Verilog models of both macros. Read
during write on one address returns the old word, and the design never uses
it.

RTL freeze
----------

The RTL is frozen. The outline that 50% starting utilization gives at 5:1
from the frozen netlist is fixed:

========= ================= ================
Outline   Width x height    Area
========= ================= ================
Die       324.972 x 66.960  21,760 um2
Core      322.812 x 64.800  20,918 um2
========= ================= ================

After the freeze an RTL change names the report, review finding or failing
test that calls for it.

Floorplan
---------

The block is a 5:1 strip between the FTL map engine on the north edge and
the DRAM controller on the south edge. Sectors enter on the west short edge,
units leave on the east short edge and map records go north. The outline is
sized from the synthesized netlist so that standard cells (with scan flops)
and macros cover 50% of the core. The figures come from the run
``signoff_final_limits`` (commit ``17a0bdc``, the RTL of the freeze):

================================ ================== =========================
Item                             Value              Source
================================ ================== =========================
Synthesized cells (WAYS = 4)     21,412             synthesis
Cell area, with scan flops       3,435.5 um2        3,117.1 um2 synthesized,
                                                    318.4 um2 scan swap
Macro area                       7,022.4 um2        four 256 x 128, five
                                                    128 x 64
Core                             322.812 x 64.800   50.0% utilization at the
                                 um                 floorplan, 50.8% placed
Die                              324.972 x 66.960   1.08 um margin
                                 um
Middle band                      27.36 um           core less the macro rows
================================ ================== =========================

The locked limits plan about 21,400 cells at WAYS 4, the count of the frozen
RTL, in place of the first estimate of 50,000. The other legal widths give
20,689 cells at three ways and 21,328 at five (``synthesis_final``). No logic
is added to reach a size.

The 256 x 128 RAMs are 84 um long, longer than the short side, so they lie
turned along the long edges with their pins facing the middle band. Macros
get a 2 um halo that the standard cells do not enter. The picture shows the
placed cells of the signed-off layout coloured by unit, with the power grid
and the wires hidden. ``make unit-picture`` draws it with
``scripts/unit_picture.py``, which gives each cell to a unit by its name or,
for unnamed logic, by the registers that its output reaches first.

.. image:: ../runs/coronet_pua_units.png
   :width: 100%
   :alt: Placed Coronet-PUA with the standard cells coloured by unit

From west to east, as placed:

============= ======================== ================================== ========================
x (um)        North edge               Middle band                        South edge
============= ======================== ================================== ========================
0 to 25       ``sec_`` pins at the     port buffers only                  test pins
              west edge
25 to 99      banks 0 and 1, turned,   each bank's logic against its own  banks 2 and 3, turned,
              pins down                RAM, crossbar at 51 to 62, skid    pins up
                                       buffer, parse and hash between
                                       the banks
99 to 186     history RAMs of lanes 0  lanes 0 and 2, mostly at 140 to    history RAMs of lanes 2
              and 1, pins down         180, byte window column at 160 to  and 3, pins up,
                                       180                                ``clk_core`` pin at 162
186 to 270    (lane 1 RAM)             lanes 1 and 3 at 180 to 220,       (lane 3 RAM)
                                       token encoder at 200 to 260
270 to 324    ``map_`` pins, map delta packer at 270 to 291, FIFO logic,  FIFO, turned, pins up
              along the north edge     unit output and synchronizers,
                                       ``unit_`` pins at the east edge
============= ======================== ================================== ========================

The picture was checked against the plan of the freeze. The macros, the
crossbar, the banks, the packer, the FIFO logic and the unit output sit where
the plan put them. Three units do not:

* The skid buffer, parse and hash were planned for the west 31 um, but the
  placer drew them east between the banks that they feed, so the west 25 um
  hold only port buffers. The ``sec_`` inputs reach that logic over about
  30 um, within their budget.
* The token encoder was planned east of the RAMs. It sits under the east
  half of the lane 1 and lane 3 RAMs, between the four lanes that feed it
  and the packer.
* Lanes 0 and 2 sit over the middle of their RAMs rather than against the
  read pins at the west end, and about a third of lanes 1 and 3 lies west of
  their RAMs, beside the byte window.

A third of the map delta logic, 40 of its record registers among it, runs
west along the north edge to about x = 110 um.

Pins
~~~~

Pins sit on the die edge, on M4 along the short edges and on M5 along the
long ones. Positions are measured from the die origin along the edge, as
the floorplan of ``signoff_final_limits`` placed them, and ``make
check-abstract`` holds the abstract to this table.

================== ====== ====== ====== ========================
Ports              Count  Edge   Layer  Span along the edge (um)
================== ====== ====== ====== ========================
``sec_*``          76     west   M4     y 17.292 to 49.692
``map_*``          97     north  M5     x 266.268 to 316.956
``unit_*``         68     east   M4     y 18.588 to 48.396
``clk_unit``       1      east   M4     y 33.276
``rst_unit_n``     1      east   M4     y 47.532
``clk_core``       1      south  M5     x 162.108
``rst_core_n``     1      south  M5     x 162.876
``scan_*``         34     south  M5     x 3.756 to 29.100
================== ====== ====== ====== ========================

Manufacturing rules
-------------------

The fab's yield review sets three rules, applied by script from the kit at
build time:

* Clock nets above the leaf buffers route on M5 and M6 only.
* Scan flops, clock gates and every cell with five or more signal pins get
  one site of padding on each side.
* Every fourth track on M6 and M7 is reserved for chip nets that cross the
  strip. Routing blockages on those tracks are made from the kit's track
  grid, and the block's abstract leaves them free.

Signals route on M1 to M7 and power on M8 and M9. The M9 straps run north
to south and are the block's supply pins, and the M8 straps run east to
west. Rows repeat every 0.27 um and reserved M6 tracks every 0.256 um, so a
straight stack from a strap to a rail would land on a reserved track on
about half of the rows. Each rail stack is therefore jogged: V1 to V4 at
the rail, a short M5 segment to the nearest free M6 track, then V5 to V8.
The grid script counts the stacks on every rail and every macro supply net
and stops when one has none.

Power
-----

The supply is one VDD and one VSS net at 0.7 V. The M9 straps are the
block's supply pins, and static IR drop must stay at or under 3% on each
rail. The drop analysis draws 4 mW in each 256 x 128 RAM and 2.5 mW in each
128 x 64 head-table bank. The FIFO draws 2 mW, but the sign-off command takes
macro power per macro, not per instance, so the FIFO's 128 x 64 is held to
the banks' 2.5 mW. A drop that meets 3% with 2.5 mW in the FIFO also meets it
with 2 mW there.

Budgets
-------

================================= ===============================================
Item                              Budget
================================= ===============================================
``clk_core`` path                 1.111 ns less 33 ps uncertainty and 5% OCV
``clk_unit`` path                 1.876 ns less 56 ps uncertainty and 5% OCV
Ingress (``sec_`` inputs)         500 ps outside, 578 ps inside
Map delta (``map_`` outputs)      445 ps outside, 633 ps inside
Unit stream (``unit_`` ports)     940 ps outside, 880 ps inside
Bank and history read             218 ps access (typical view, 10% derate)
Output rate                       4.26 GB/s out against 3.6 GB/s in
FIFO                              128 words, about 128 unit cycles of stall
                                  before the pipeline stops
Scan                              16 chains, about 280 flops a chain
Clock insertion, skew             350 ps, 80 ps per domain at SS
SLVT share                        35% of cells at most
================================= ===============================================
