Coronet-PUA specification
=========================

Coronet-PUA is the inline-compression write path and program-unit assembler
of the SSD controller. It takes 4 KiB host sectors from the write buffer on
a 32-bit stream on the core clock, finds repeats of four bytes or more
inside each sector, writes literal runs and offset-length tokens, packs the
tokens of consecutive sectors into 4 KiB codeword payloads and 48 KiB
program units, and sends the units on a 64-bit stream at 533 MHz. For every
sector it also sends a 96-bit map record to the FTL map engine. The
controller carries four instances, one for each group of flash channels.
The block is implemented flat, as one level named ``coronet_pua``, on
ASAP7.

One routed database serves two speed grades. The 1 GHz grade runs the core
clock at 1.000 ns, for 4.0 GB/s a channel group and 16 GB/s of sequential
write over four instances. The 900 MHz grade runs it at 1.111 ns, for
3.6 GB/s a channel group and 14.4 GB/s, as releases 1.0 and 1.1 did. Each
grade has its own sign-off configuration over the same implementation:
``signoff/coronet_pua_1ghz.toml`` (the 1 GHz limits, ``design_1ghz.json``)
and ``signoff/coronet_pua.toml`` (the block's limits, ``design.json``).
``constraints/func.sdc`` takes the core period of the grade from
``CORE_PERIOD_PS`` (1000, the default, or 1111).

The ports, packets, token format, units, records, reset rules and the hunt
for a packet start are given in the Coronet-PUA interface document. This
document covers the architecture, clocks, floorplan and the sizes and
margins that follow from them, as built in release 2.0. The hunt for a
packet start is part of the ingress. The document "Coronet-PUA ECO 1:
resynchronization on sec_last" stays as the record of how release 1.1 added
it to the routed 1.0 layout.

Rate
----

The input carries four bytes a cycle, so a sector takes 1,024 core cycles,
and the block accepts one sector every 1,024 cycles while the unit port is
free, at both grades. No unit searches longer than its slot. A bank serves
one lookup a beat and a lane one history read a beat, and a lookup or read
that does not fit is dropped, so its bytes go out as literals. The search
depth changes the compression ratio and never the rate. The bench's
workload run measures 1,024 cycles a sector at 1.000 ns and at 1.111 ns.

The unit port drains eight bytes at 533 MHz (4.26 GB/s). An incompressible
sector grows by 3.9% (160 bytes of literal-run headers). What is left of the
output rate absorbs ``unit_ready`` stalls:

================= ============= ============== ================= ============
Grade             Input rate    Growth the     Margin left on    Four
                                unit port      incompressible    instances
                                takes          data
================= ============= ============== ================= ============
1 GHz             4.0 GB/s      6.6%           2.6%              16 GB/s
900 MHz           3.6 GB/s      18%            14%               14.4 GB/s
================= ============= ============== ================= ============

Full rate on incompressible data holds up to a core clock of about
1.025 GHz, so 1 GHz is the fastest round grade that the unit port allows.
At 1 GHz a stall of ``unit_ready`` on incompressible data holds the input
off sooner and longer than at 900 MHz, and the source sees ``sec_ready``
low for it. Nothing is lost either way.

Units and pipeline
------------------

=================== ================= =====================================================
Unit                Module            Function
=================== ================= =====================================================
ingress             ``cp_ingress``    Three-entry skid buffer, packet parse, hunt for a
                                      packet start, configuration registers, descriptor,
                                      registered beat decision, drain control, byte
                                      window, four hashes a beat
crossbar            ``cp_xbar``       Sends each position to its bank and the candidate
                                      back to its lane. The lower position wins a bank
head-table bank x4  ``cp_head_bank``  Read-modify-write of one bucket a beat, forwarding,
                                      way offsets and position compares in the lookup
                                      stage, valid bits cleared at each sector start
match lane x4       ``cp_match_lane`` History copy, history write schedule, verify
token encoder       ``cp_token_enc``  Greedy parse, match merging, literal runs with a
                                      16-position lookahead, bit stream
packer              ``cp_packer``     Bit offset, 64-bit words, six-word queue, unit
                                      cuts, flush padding, marker hold, map record
                                      fields
map delta           ``cp_map_delta``  Output register of the ``map_`` port
unit FIFO           ``cp_unit_fifo``  Two-clock FIFO around the 128 x 64 macro, with a
                                      128 x 1 flop column for ``unit_last``
unit output         ``cp_unit_out``   Output register of the ``unit_`` port, abort marker
=================== ================= =====================================================

Wrappers hold every macro, clock gate and synchronizer: ``cp_ram_hist``
(256 x 128), ``cp_ram_2p`` (128 x 64, two clocks), ``cp_clock_gate``,
``cp_sync`` and ``cp_reset_sync``.

The pipeline advances by beats. A beat is one sector word, one flush marker
or one drain beat. One signal from the ingress, ``advance``, enables every
stage, and each stage holds when it is low. ``advance`` comes straight from
a register. In every cycle the ingress decides whether the next cycle is a
beat and of which kind, and registers the decision. It decides from the
state as it will be after this cycle's word: the words left in the skid
buffer after this cycle's pop (the word pushed in this cycle is not among
them), the word that will then head the skid, whether a sector is in hand
and whether the block hunts after this word, the drain count, and the
configuration as it will be.

The skid buffer holds three words. At full rate two words wait in it, one
is popped and one pushed in every cycle, and a beat is decided in every
cycle. After a cycle without an input word the skid runs short and a beat
is skipped two cycles later. No beat is ever made from an empty skid. Words
that need no beat leave the skid in the cycle in which they head it: a
configuration word without a flush marker, and a word dropped in the hunt.
A configuration word that needs a marker leaves with its marker beat.

The packer lowers ``advance`` through ``pack_stall``, a register, when its
word queue in front of the FIFO holds more than two words after this cycle
(the queue stops emptying when the FIFO is full) and while it pads a unit.
Since the ingress decides each beat a cycle ahead from ``pack_stall``, the
queue holds six words, room for the beat already decided and one more, two
words each. A marker that reaches the packer with a unit open starts a
flush, which ``pack_stall`` shows a cycle too late for the decision already
made. The packer therefore also sends ``pack_marker``, the encoder's marker
at its input, and the ingress decides no beat for the cycle after a beat
that carries a marker to the packer. A marker with no unit open costs that
bubble too. Markers come only from configuration packets.

After a sector's last word, or a flush marker, the ingress issues drain
beats when no word is waiting, until the tail has reached the packer. A
drain beat may be decided in a cycle in which the word pushed is a sector
word, which then waits one cycle behind it. A sector's tail gives the same
tokens whether the next sector or drain beats push it out.

``advance`` is not gated by the reset. The decision registers are cleared by
the synchronous reset, so no beat happens from the first core edge in reset
on. A beat in the cycle in which a reset asserts may still reach the
macros, and the reset discards it: the bank buckets are invalid after the
reset, a history row is written before it is read, and the FIFO write does
not follow ``advance``.

The architecture closes two loops in one cycle each. The head-table
read-modify-write completes within four cycles of hashing, with forwarding
from the writes still in flight, so back-to-back hits on one bucket lose no
insert. The packer's bit offset register updates in one cycle from the
beat's token length. Neither loop can be pipelined away, so both are kept
short in logic and placed tight. Both keep their form at 1 GHz.

Ways per bucket
~~~~~~~~~~~~~~~

The bucket word holds WAYS entries, each a 12-bit position and a 4-bit
check tag. WAYS is the parameter that moves the size most. Three or four
ways fit the 64-bit word with tags. Five fit only without the tag, so every
way then needs a history read and only the first one can be checked. WAYS
is 4, which gave the largest count of the three legal widths for the RTL
of release 1.0 (21,412 cells, against 20,689 at three ways and 21,328 at
five, ``synthesis_final``). The 2.0 RTL synthesizes to
22,804 cells at WAYS 4 with the 1 GHz constraints. The
other widths were not synthesized again.

Clocks, resets and modes
------------------------

========== =================== ==================== ============== ==============================
Clock      1 GHz grade         900 MHz grade        Uncertainty    Domain
                                                    (setup, hold)
========== =================== ==================== ============== ==============================
clk_core   1.000 ns (1 GHz)    1.111 ns (900 MHz)   33 ps, 10 ps   All but the FIFO read side and
                                                                   the unit port
clk_unit   1.876 ns (533 MHz)  1.876 ns (533 MHz)   56 ps, 10 ps   FIFO read side, ``cp_unit_out``
========== =================== ==================== ============== ==============================

The uncertainties do not scale with the period. The clocks are
asynchronous. The only crossings are the FIFO's Gray pointers, the FIFO
words and flags that the pointers qualify, and the reset pins. Each
domain's reset synchronizer is cleared by either pin, so a reset of one
domain resets the whole block.

Every other flop resets synchronously from its domain's synchronizer output
through a buffer tree, and every clock gate is enabled while its domain is
in reset. ``sec_ready``, ``map_valid`` and ``unit_valid`` are ANDed with a
reset that asserts asynchronously with the pins, so no word is taken and
nothing is sent in the cycle in which a reset asserts. Each synchronizer's
second stage drives its domain's reset tree through the scan multiplexer,
and its domain's port gates on a branch of its own ahead of that tree (see
Port reset gate): ``sec_ready`` and ``map_valid`` for the core
synchronizer, ``unit_valid`` for the unit synchronizer.

Two modes are constrained. ``func`` runs both clocks at the grade's rate
with ``scan_en`` and ``scan_mode`` at 0. ``shift`` runs both clocks at
10 ns (100 MHz) with both at 1, at both grades. There are 16 scan chains.
Chains 0 to 14 hold ``clk_core`` flops and chain 15 holds ``clk_unit``
flops, so no chain changes clock. The reset synchronizers stay out of the
chains. Flops are swapped to scan flops after the floorplan and stitched by
location after global placement.

Timing at 1 GHz
---------------

Three paths limit the 1.x structure at 1.000 ns. In the signed-off 1.0
layout at 1.111 ns (``worst_paths``) they were these:

* The single stall. ``advance`` was formed in the cycle in which it was
  used, from the skid buffer's head flag and ``pack_stall``, and carried
  about 200 um east into the packer's word and unit counters in the same
  cycle: +0.134 ns with 0.884 ns of data, of which about 410 ps formed and
  carried ``advance`` and 470 ps went to the counters, where
  ``unit_number`` takes its carry from a 24-bit increment.
* The reset to ``sec_ready``. The port gates took the synchronizer output
  after the reset buffer tree that drives about 4,400 flops: +0.069 ns, the
  tightest path of the block, with 255 ps of logic from the pin (273 ps to
  ``map_valid``).
* The bank's way qualification. The update stage compared the tag, compared
  the positions and subtracted each way's position from the new one, for
  four ways, then picked the first qualifying way: +0.145 ns in bank 1.

At 1.000 ns each of these slacks is 0.111 ns smaller, which leaves the
stall path and the bank a few tens of ps before placement and repair, and
the reset paths are short of their bound. The bound from a reset pin to
a port is one core period less the port's outside budget and the pin's
arrival at the mean clock arrival (about 287 ps at SS), which leaves
213 ps of logic to ``sec_ready`` and 268 ps to ``map_valid`` at 1 GHz, and
324 ps and 379 ps at 900 MHz, where 1.0 spent 255 ps and 273 ps. Release
2.0 changes the RTL in four places, and the two loops keep their form.

Port reset gate
~~~~~~~~~~~~~~~

``sec_ready``, ``map_valid`` and ``unit_valid`` are gated asynchronously
by their domain's synchronized reset. Every other flop resets
synchronously, so a port register with a synchronous clear would take a
word in the cycle in which a reset asserts, at the edge that clears the skid
buffer, and the word would be lost. Each ``cp_reset_sync`` gives the gates
of its domain an output of their own::

    port_rst_n = rst_a_n & (reset_stage2 | scan_mode)
    sec_ready  = ready_q & port_rst_n          (cp_ingress, core synchronizer)
    map_valid  = record_valid & port_rst_n     (cp_map_delta, core synchronizer)
    unit_valid = out_valid & port_rst_n        (cp_unit_out, unit synchronizer)

``rst_a_n`` is the AND of the two reset pins, so the gates close with the
pins themselves, through two gates and the wire to the port, and not
through the reset tree that drives the synchronous resets of the domain's
flops. They open with ``reset_stage2``, the synchronizer's second stage,
ahead of the tree: ``sec_ready`` rises on the second core edge after the
reset ends, on the edge on which the core leaves reset, as in 1.x, and the
abort marker is on offer from the second ``clk_unit`` edge. The first stage
feeds only the second, as a two-flop synchronizer must, so the ports and
their domain cannot leave reset a cycle apart.

After global placement the flow moves the pins' AND and the core gates'
reset term (the AND with ``reset_stage2 | scan_mode``) to the first row
above ``rst_core_n``, which lies between the gates of ``sec_ready`` and
``map_valid``. Beside the synchronizers, about 55 um east of the pin, they
would make the path from the pin to the west edge run there and back.

The assertion is taken from the pins because the timer does not follow a
flop's asynchronous clear to its output. A gate fed by ``reset_stage2``
alone would close with the pins in silicon, but its path from the pins
would not be timed at all; in 1.x the timed path to ``sec_ready`` was the
scan bypass through the multiplexer into the tree. Through the AND the
bound from the pins to each of the three ports is a timed path in the
functional mode, and ``make check-port-reset`` checks that each pin closes
each port through a gate input that the timer follows.
Inside the ingress the skid buffer takes a word by ``ready_q`` and the
synchronized reset, not by ``sec_ready``, so the pins reach no register or
clock gate but through the synchronizer. The two differ only while a reset
asserts, when the skid is cleared at the next edge.
In scan mode ``scan_mode`` takes the second stage out, and the gates follow
the pins as the multiplexer into the tree does.

Registered beat decision and a third skid entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cp_ingress`` decides the beat of the next cycle in this cycle and
registers it: ``data_q``, ``marker_q`` and ``drain_q`` give its kind (at most
one is set), and ``advance_q``, their OR, is a flop of its own that feeds
every other unit as ``advance``. The long wire east then starts at a
register, and the packer's counters get the whole cycle. The decision uses
the state after this cycle's pop and leaves out the word pushed in this
cycle: the words left in the skid (``skid_left``), the entry that heads the
skid after the pop (``next_head``), ``in_sector_next``, ``hunt_next`` (the D
input of the hunt register), ``drain_next``, and the configuration as it
will be (``cfg_size_next``, ``cfg_count_next``). The pops of this cycle stay
local to the ingress: the sector word of a beat decided in the cycle before
(``data_beat``, equal to ``data_q``), a configuration word (``config_take``)
and a word dropped in the hunt (``drop``).

Both choices are needed for the outputs to stay a function of the sector
data and the configuration. A register fed with the same-cycle decision
would be a cycle late on the skid: after an input gap it would make a beat
from an empty skid, so a lane's history write would fall in another beat
and the tokens would depend on the gap. It would also be a cycle late on
the hunt: the word after the one that starts a hunt would open a sector
before ``hunt`` is set, so every hunt would slip one word and no record would
leave.

Since the decision leaves out the word pushed in the same cycle, the skid
needs a third entry for full rate: ``sec_ready`` is ``ready_q`` through the
port gate, and ``ready_q`` is set when the skid will hold fewer than three
words after this cycle. The first beat after a reset comes on the second
cycle after the first word is taken, and every word reaches the pipeline
one core cycle later than in release 1.x.

``advance`` is ``advance_q`` alone. ANDing it with the synchronized reset,
as 1.x did, would time the reset tree into ``advance`` and the packer's
counters in the same cycle. The decision registers are reset synchronously
instead, with the consequence given under Units and pipeline.

Packer stall one beat earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress decides the beat of cycle t+1 from ``pack_stall`` as registered
at the end of cycle t-1, so the packer must leave room for the beat already
decided and one more. Its word queue grows from four to six words, with
pointers modulo 6, and ``pack_stall`` stays the register
``flush_next | (count_next > 2)``: a beat adds at most two words, so
2 + 2 + 2 words fit. The queue reads the entry at its head, and the head
pointer's two values that never occur read entry 0.

A marker beat that reaches the packer with a unit open starts a flush, and
no beat may follow it while the flush runs. ``pack_stall`` shows the flush a
cycle after the marker's beat, too late for a decision made a cycle ahead.
The packer therefore also sends ``pack_marker = enc_valid & enc_marker``,
from the encoder's registers, and the ingress decides no beat for the cycle
after a beat on which ``pack_marker`` is high. A marker with no unit open
also costs that one bubble. Each flush marker therefore costs one beat more
than in release 1.x.

Bank offsets in the lookup stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cp_head_bank`` computes each way's offset (the new position less the
way's position), the compare of the way's position with the new one, and
the far compare (new position above 32 and the way's position below the new
position less 32) in the lookup stage, from ``old_bucket`` (the forwarding
multiplexer's output) and ``look_pos``. It registers them beside
``upd_bucket`` as ``upd_offset``, ``upd_before`` and ``upd_far``. In the
lookup stage the stored positions arrive from the macro with about 0.7 ns
to spare at 1.111 ns. The update stage keeps the tag compare, the empty-way
compare and the priority pick. The forwarding loop now also carries the
subtract into the new registers, within its slack. WAYS stays 4.

Effect at the ports
~~~~~~~~~~~~~~~~~~~

Tokens, units and records stay a function of the sector data and the
configuration alone, and the sustained rate stays one sector per 1,024
core cycles. Cycle by cycle, ``sec_ready`` may stay high for one more word
into a stall, units and records leave one core cycle later, each flush
marker costs one more beat, and ``sec_ready`` still rises on the second core
edge after a reset ends. The interface document gives the port behaviour
in full.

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

Outline
-------

The outline was fixed at the RTL freeze of release 1.0, from 50% starting
utilization at 5:1 for the frozen netlist, and it stays fixed:

========= ================= ================
Outline   Width x height    Area
========= ================= ================
Die       324.972 x 66.960  21,760 um2
Core      322.812 x 64.800  20,918 um2
========= ================= ================

The floorplan takes the core as 5,978 sites by 240 rows
(``flow/settings.tcl``) and no longer sizes it from the synthesized area,
so the abstract, the pins, the supply straps and the reserved tracks stay
those of release 1.0 and the chip floorplan takes release 2.0 unchanged.
The starting utilization is measured against that outline. It is 51.1% for
the 2.0 RTL, against 50.0% for release 1.0 and 50.1% for the folded 1.1
RTL, because the folded hunt, the third skid entry, the two more queue words
of the packer, the decision registers and the banks' registered offsets add
flops in an unchanged core. ``scripts/check_floorplan.py`` checks the die
against the fixed outline and holds the starting utilization between 50%
and 52%, so that a later change that needs more room reopens the outline
deliberately.

After the freeze an RTL change names the report, review finding or failing
test that calls for it. The changes of release 2.0 name the worst-path
record ``worst_paths`` and rows S1 and S3 of the release 2.0 review.

Floorplan
---------

The block is a 5:1 strip between the FTL map engine on the north edge and
the DRAM controller on the south edge. Sectors enter on the west short edge,
units leave on the east short edge and map records go north. The 1.0
figures come from the run ``signoff_final_limits`` (commit ``17a0bdc``, the
RTL of the freeze), the 2.0 figures from the build of release 2.0 at
1 GHz:

================================ ======================== ========================
Item                             Release 1.0              Release 2.0
================================ ======================== ========================
Synthesized cells (WAYS = 4)     21,412                   22,804
Sequential cells                 4,402                    4,802
Cell area, synthesized           3,117.1 um2              3,313.4 um2
Scan swap                        318.4 um2                347.3 um2
Macro area                       7,022.4 um2 (four        7,022.4 um2
                                 256 x 128, five
                                 128 x 64)
Core                             322.812 x 64.800 um      322.812 x 64.800 um
Die                              324.972 x 66.960 um,     324.972 x 66.960 um,
                                 1.08 um margin           1.08 um margin
Utilization at the floorplan     50.0%                    51.1%
Utilization placed               50.8%                    52.1%
Middle band                      27.36 um                 27.36 um
================================ ======================== ========================

The locked limits plan about 21,400 cells at WAYS 4, the count of the RTL
frozen for release 1.0, with a ceiling of 43,000 at both grades. No logic is
added to reach a size.

The 256 x 128 RAMs are 84 um long, longer than the short side, so they lie
turned along the long edges with their pins facing the middle band. Macros
get a 2 um halo that the standard cells do not enter. The floorplan script
places the macros from the core and the track grid alone, so in the fixed
outline they take the places of release 1.0, and the power grid is built
the same way. The picture shows the placed cells of the signed-off 1.0
layout coloured by unit, with the power grid and the wires hidden. ``make
unit-picture`` draws it with ``scripts/unit_picture.py``, which gives each
cell to a unit by its name or, for unnamed logic, by the registers that its
output reaches first. The standard cells of release 2.0 are placed anew at
1 GHz, and the table below describes the 1.0 placement.

.. image:: ../runs/coronet_pua_units.png
   :width: 100%
   :alt: Placed Coronet-PUA with the standard cells coloured by unit

From west to east, as placed in release 1.0:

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
rail at both grades. The drop analysis draws this power in each macro, the
900 MHz figures scaled by the access rate for 1 GHz:

====================== =============== ===============
Macro                  1 GHz grade     900 MHz grade
====================== =============== ===============
256 x 128 history RAM  4.45 mW         4 mW
128 x 64 bank and FIFO 2.78 mW         2.5 mW
====================== =============== ===============

The FIFO draws less than a bank (2 mW at 900 MHz), but the sign-off command
takes macro power per macro, not per instance, so the FIFO's 128 x 64 is
held to the banks' figure. A drop that meets 3% with the banks' figure in
the FIFO also meets it with the FIFO's own.

================================ ========================= =========================
Figure of the 2.0 layout         1 GHz grade               900 MHz grade
================================ ========================= =========================
Power at the workload            81.0 mW                   73.4 mW
Static IR drop, worst rail       2.24%                     2.02%
================================ ========================= =========================

Release 1.0 drew 73.0 mW at the workload at 900 MHz, with 2.02% of drop.

Budgets
-------

================================= ================================ ================================
Item                              1 GHz grade                      900 MHz grade
================================= ================================ ================================
``clk_core`` path                 1.000 ns less 33 ps uncertainty  1.111 ns less 33 ps uncertainty
                                  and 5% OCV                       and 5% OCV
``clk_unit`` path                 1.876 ns less 56 ps uncertainty  the same
                                  and 5% OCV
Ingress (``sec_`` inputs)         500 ps outside, 467 ps inside    500 ps outside, 578 ps inside
``sec_ready``                     500 ps outside                   500 ps outside
Map delta (``map_`` outputs)      445 ps outside, 522 ps inside    445 ps outside, 633 ps inside
Unit stream (``unit_`` ports)     940 ps outside, 880 ps inside    the same
Crossings, reset assertion        1,000 ps                         1,111 ps
Reset pins to ``unit_valid``      1,876 ps                         1,876 ps
Logic from a reset pin to         213 ps to ``sec_ready``,         324 ps to ``sec_ready``,
the port                          268 ps to ``map_valid``          379 ps to ``map_valid``
Bank and history read             218 ps access (typical view,     the same
                                  10% derate)
Output rate                       4.26 GB/s out against 4.0 GB/s   4.26 GB/s out against 3.6 GB/s
                                  in                               in
Macro power for IR drop           4.45 mW, 2.78 mW                 4 mW, 2.5 mW
Scan shift                        100 MHz on both clocks           the same
================================= ================================ ================================

The ``sec_`` and ``map_`` budgets do not shrink with the period, because
they hold the neighbours' clock-to-output, setup and chip routes, so at
1 GHz the block takes the whole cut. The logic budget from a reset pin is
one core period less the port's outside budget and the pin's arrival at the
mean clock arrival, about 287 ps at SS.

These hold at both grades:

================================= ===============================================
Item                              Budget
================================= ===============================================
FIFO                              128 words, about 128 unit cycles of stall
                                  before the pipeline stops
Scan                              16 chains, under 500 flops a chain
Clock insertion, skew             350 ps, 80 ps per domain at SS
SLVT share                        35% of cells at most
Layout rules                      Trunk clock wire below M5, wire on reserved
                                  tracks and unpadded listed cells all at 0
================================= ===============================================

The layout of release 2.0 against them:

================================= ==============================================
Figure                            Release 2.0
================================= ==============================================
Setup slack, worst, SS, 1 GHz     +0.054 ns
Setup slack, worst, SS, 900 MHz   +0.165 ns
Hold slack, worst, FF             +0.009 ns
``clk_core`` insertion, skew, SS  283.4 ps,
                                  51.8 ps
``clk_unit`` insertion, skew, SS  104.9 ps,
                                  25.1 ps
Cells after layout                30,787
SLVT share, final netlist         3.8%
Scan chain length                 306 or 307 flops (chains 0 to
                                  14), 167 (chain 15)
================================= ==============================================
