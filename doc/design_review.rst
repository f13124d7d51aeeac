Coronet-PUA design review
=========================

The plan was reviewed before design work against the requirements, for
normal operation, for limits, errors and mode changes, and against its
budgets. Each row below gives a failing case found in the plan, its
severity, the fix or the reason for none, and the test or run that covers
it. Test names are the testbench's runs (``test=NAME``). Rows S1 to S5 come
from a second reading of the plan, rows A1 to A4 record changes that the
implementation made to the architecture and that were reviewed the same
way, rows C1 to C6 come from the closure of the layout against the final
limits, and rows V1 and V2 from the read-back of the hand-off views. Rows
E1 to E11 cover ECO 1, the hunt for a packet start of release 1.1: E1 to
E5 from the review of its plan, E6 to E10 from a review of the ECO's own
design (the RTL change, the stage's steps and the frozen table) before the
patch was written, and E11 from the first proof of the patched netlist.
Rows E12 to E14 are gaps in the ECO's test cases, found by the first run of
the hunt mutants (``make check-hunt-mutants``) on release 1.1. The RTL was
right in each, and only the cases changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two all-zero sectors back to back. Sector B's first lookup takes A's
       in-flight write by forwarding and emits a match into A, or an insert
       into a cleared bucket shifts A's ways back in.
     - high
     - Valid bit per bucket cleared at sector start, an insert into an
       invalid bucket empties the other ways, writes and forwarding carry
       the sector parity, a candidate must lie below its position.
     - ``test=identical``, and the model's decoder on every sector
   * - R2
     - A match near byte 4,095 compares bytes of the next sector or of
       drain filler, so a sector's tokens depend on what follows it.
     - high
     - Bytes past 4,095 are masked (``Lmax``), and positions 4,093 to 4,095
       get no lookup or insert.
     - ``test=tail``
   * - R3
     - A configuration packet between back-to-back sectors changes the
       enable under the earlier sector's tail, and the next LBA overwrites
       the one still needed.
     - high
     - A descriptor (LBA, enable, depth, geometry) travels with each
       sector's first beat.
     - ``test=config``
   * - R4
     - The FIFO word has no bit for ``unit_last`` or ``unit_abort``, and the
       read side cannot count words.
     - high
     - A flop column on the FIFO's pointers carries ``unit_last``. The
       abort flag needs no column, see A4.
     - ``test=geometry`` (every ``unit_last`` checked), sign-off crossings
       in run ``signoff_handoff``
   * - R5
     - Gated stages do not tick during reset, and a reset just before an
       accepting edge clears the skid buffer while the sender counts the
       word as taken.
     - high
     - Clock gates are enabled during reset. ``sec_ready`` and
       ``unit_valid`` are ANDed with the asynchronously asserting
       synchronizer output.
     - ``test=reset``, sign-off gate-level simulation of the synthesized
       and final netlists from three random starts and all ones in run
       ``signoff_handoff``
   * - R6
     - A record of a sector that straddles into a unit cut by a reset, or of
       a unit still in the FIFO, survives the reset.
     - high
     - Aborts are defined by byte range, and the receiver discards every
       record whose bytes are not all in units received whole.
     - ``test=reset`` (straddling sector, FIFO full under ``unit_ready``
       low)
   * - R7
     - A geometry change after a partial codeword leaves a unit that does
       not split into whole payloads.
     - medium
     - A geometry change implies a flush.
     - ``test=geometry``
   * - R8
     - One row verifies only ``16 - (c mod 16)`` bytes, history writes cost
       read slots, and only one tag-matching way can be read.
     - medium
     - The lane rule fixes the read slots, the row limit, the write slip of
       up to three beats and the first tag-matching way. The model follows
       it exactly.
     - Every model-exact run, and the ratio per depth from the model
   * - R9
     - Rows repeat every 0.27 um and reserved M6 tracks every 0.256 um, so
       straight rail stacks land on reserved tracks on about half the rows.
     - high
     - Rail stacks jog on M5 to the nearest free M6 track, macro stacks keep
       off reserved M7 tracks, and the grid script stops on a rail or macro
       net without stacks.
     - Layout-rules report on the routed database (reserved-track count
       0), grid script stack counts, sign-off grid and ir (2.02%) in run
       ``signoff_handoff``
   * - R10
     - The size check allows 1.5 times ``cells``, which a reader may take
       for the synthesized ceiling.
     - low
     - No change of limit. ``cells`` is 100,000 on purpose, so the size
       check allows 150,000.
     - First synthesis count, recorded with the WAYS setting
   * - R11
     - The plan said the kit has no Liberty for the two-port macro.
     - low
     - The kit's Liberty is used with the typical-only derate. Only the
       Verilog models are the project's.
     - Sign-off macros check
   * - S1
     - A reset empties the FIFO while no unit is open at the port, so no
       ``unit_abort`` is sent and the receiver keeps records of lost data.
     - high
     - A reset on either pin resets the whole block, and the unit port sends
       an abort marker after every reset, even with no unit open.
     - ``test=reset``
   * - S2
     - The next sector overwrites history rows that the previous sector's
       tail still reads.
     - high
     - History rows are written at the lanes' read stage, within three
       beats of the row's last word reaching it, so after every read of
       the previous sector. Offsets of 32 or less are checked in the byte
       window.
     - ``test=tail`` (sector N ends with bytes whose bucket and tag equal
       those of its first bytes, and sector N+1 starts with them), compared
       with the model
   * - S3
     - After a core reset mid-sector, the source continues and the rest of
       the sector is taken as a new one with a false LBA.
     - high
     - The source must restart at a packet boundary after a reset. A sector
       whose ``sec_last`` is not on word 1,023 is marked bad and sends no
       record. The block does not find packet starts by itself.
     - ``test=reset``
   * - S4
     - The reset reaches the map record flops at different times, so a valid
       record with a wrong LBA can leave in the cycle a reset asserts.
     - high
     - ``map_valid`` is ANDed with the core synchronizer output.
     - ``test=reset``, four-state simulation after reset
   * - S5
     - A flush waits for a sector that never comes, or overtakes the last
       sector's tail.
     - high
     - The flush is a marker beat behind the last sector, moved by drain
       beats.
     - ``test=smoke`` (a flush with no sector after it)
   * - A1
     - The plan extends a match into following rows with the read slots of
       covered positions. That needs the verify result within the cycle
       that assigns the slots, a loop that does not close at 900 MHz.
     - medium
     - A match is verified over one row (at most 16 bytes). The encoder
       merges consecutive matches of the same offset, so long repeats still
       give one token.
     - Every model-exact run
   * - A2
     - A reset of one domain alone leaves the other domain packing into a
       unit whose start was lost.
     - high
     - Each domain's reset synchronizer is cleared by both pins, so either
       reset returns the whole block to its reset state.
     - ``test=reset``
   * - A3
     - A literal run's length is needed before its bytes are sent.
     - low
     - The encoder holds parse decisions and bytes for four more words, so
       every run header carries its final length.
     - Every model-exact run
   * - A4
     - The plan's 128 x 2 flag column carries ``unit_abort`` through the
       FIFO, but with a reset of either pin emptying both sides no aborted
       word is ever written, so the second bit would be dead logic.
     - low
     - The column is one bit wide (``unit_last``). The unit port makes the
       abort marker itself after every reset.
     - ``test=reset``, ``test=geometry``
   * - C1
     - The limits planned 50,000 cells (ceiling 100,000, see R10), while the
       frozen RTL synthesizes to 21,412 at WAYS 4.
     - low
     - The final limits plan about 21,400 cells with a ceiling of 43,000.
       Nothing was added or cut. The pending row on the cell count was
       removed.
     - Sign-off size check in ``signoff_final_limits`` (21,412 cells),
       ``synthesis_final``
   * - C2
     - The limits hold the FIFO's 128 x 64 macro to the banks' 2.5 mW, where
       the requirements give 2 mW.
     - low
     - No change. Sign-off takes macro power per macro, not per instance, and
       a drop that meets 3% at 2.5 mW also meets it at 2 mW. The
       specification's power section says so, and the pending row was
       removed.
     - Sign-off ir check in ``signoff_final_limits`` (2.02%)
   * - C3
     - The outline of the freeze was a project goal only, so a changed
       floorplan could pass.
     - low
     - The final limits hold the die area to 21,750 to 21,770 um2.
     - Sign-off goals check in ``signoff_final_limits`` (21,760.1 um2)
   * - C4
     - The specification's floorplan table put parse and hash in the west
       31 um and the token encoder east of the RAMs, which the placed
       layout does not show.
     - low
     - The table now describes the layout as placed, beside a picture of
       the cells coloured by unit, and lists where it departs from the plan.
     - ``make unit-picture`` on the layout of ``signoff_final_limits``
   * - C5
     - The synthesized count was quoted as three different figures, none
       with its run.
     - low
     - The frozen RTL was synthesized again at all three widths, and every
       figure in the documents names its run.
     - ``synthesis_final``
   * - C6
     - The records did not show what limits the layout, so a margin given
       away by an exception could pass unseen.
     - medium
     - A record of the worst paths of each mode and corner, the crossing
       and reset bounds and the two loops. No exception was found to give a
       margin away, and the design did not change.
     - ``worst_paths``, from the reports of ``signoff_final_limits``
   * - V1
     - The timing models were written on parasitics with 8.4% more net
       capacitance than sign-off's extraction, so one ``map_`` output read
       32 ps slow and up to 29 ps optimistic on hold.
     - medium
     - The views' parasitics come from an extraction equal to sign-off's,
       and the correlation check fails on a gap of over 1% in capacitance.
     - ``views_release`` (every port group within 10 ps of sign-off)
   * - V2
     - Every pin of the abstract lay under an obstruction of its own layer,
       which a chip router can't reach.
     - high
     - The abstract clears 0.1 um round each pin in its layer's obstruction,
       and the abstract check fails on a pin under an obstruction.
     - ``views_release``, ``make check-abstract``
   * - E1
     - With a hunt on any word 1,023 that lacks ``sec_last``, traffic in
       step with flag errors loses good sectors: a sector without
       ``sec_last`` starts a hunt that cuts the next sector's framing.
     - high
     - The hunt starts only when two sectors in a row lack ``sec_last`` on
       word 1,023 and have their first early ``sec_last`` at one index.
     - ``test=config`` and ``test=random`` give the 1.0 results byte for
       byte, ``test=geometry`` recovers from a 500-word slip after three
       sectors, in ``release_1_1``
   * - E2
     - A flush or geometry word dropped in the hunt is lost, so the open
       unit never leaves, or later units keep the old geometry.
     - high
     - A ``sec_cfg`` word in the hunt is applied and ends the hunt. The 1.1
       interface requires ``sec_cfg`` low on every data word.
     - ``test=geometry`` (flush and geometry change in the hunt), in
       ``release_1_1``
   * - E3
     - The ECO's sign-off would judge the ECO netlist against the 1.0 RTL,
       and the bench has no room for new runs.
     - high
     - The patched copy has its own design description, and the cases of
       the existing runs are written again from the patched model.
     - rtl, equiv and bench checks of ``coronet_pua_eco1`` in
       ``release_1_1``
   * - E4
     - New flops stitched on links with no delay fail hold at FF, and the
       scan shift check would read the 1.0 chain file.
     - high
     - The stage repairs hold on every new link before and after the route,
       and writes a chain file of its own.
     - Hold at FF in both modes (+0.012 ns) and ``make checks-eco1``
       (scan shift through the ECO's chains), in ``release_1_1``
   * - E5
     - The plan cleared the hunt on a core reset only, and did not say
       whether ``sec_last`` on a configuration word ends it.
     - medium
     - A reset on either pin clears the hunt and the recorded index. A
       configuration word ends the hunt whatever its ``sec_last``.
     - ``test=reset`` (each reset alone in a hunt, a configuration word
       with ``sec_last`` high), in ``release_1_1``
   * - E6
     - The stage hooked each new flop to the nearest leaf of ``clk_core``,
       and the nearest leaves beside the ingress are behind the word and
       configuration clock gates. On the word gate, ``hunt`` never clears,
       because dropped and configuration words open no gate.
     - high
     - Only leaves that reach the clock port through buffers and inverters
       alone are taken, and the stage stops on a gated one.
     - ``eco1.tcl``'s check, and the proof of the ECO netlist against the
       patched RTL (``make checks-eco1``), in ``release_1_1``
   * - E7
     - Two sectors in step, each with an extra ``sec_last`` at word 100,
       the first with ``sec_last`` on word 1,023 and the second without,
       start a hunt that drops the clean third sector.
     - medium
     - An index is kept for the next sector only when its sector also lacks
       ``sec_last`` on word 1,023, so a hunt needs two sectors in a row that
       both look slipped. The interface states what still starts a hunt.
     - The case in ``test=geometry``, with the flag errors that must start
       no hunt, in ``release_1_1``
   * - E8
     - The 1.0 reset run's out-of-step source is the 500-word slip, so its
       1.0 expected results no longer hold, and nothing tests the hunt.
     - medium
     - The reset run's cases are written again from the patched model, and
       the slip cases go into the geometry, backpressure and reset runs.
     - ``test=geometry``, ``test=backpressure``, ``test=reset``, in
       ``release_1_1``
   * - E9
     - The AO331 with the hunt term is wider than the AO32 it replaces and
       needs padding, so it can't take the AO32's place.
     - low
     - The AO32 is removed and named in the frozen table's exceptions, and
       the AO331 is a new cell in free sites. The ``advance`` path is timed
       again.
     - frozen check (0 cells moved) and the worst paths, in
       ``release_1_1``
   * - E10
     - The frozen table dropped the clock tree, although the tool lets added
       flops stand as exceptions, so a change to the built tree would pass.
     - low
     - The clock tree is kept, with the 13 new flops as exceptions.
     - frozen check, in ``release_1_1``
   * - E11
     - The first patch built the skid count from the reachable counts 0 to
       2 alone, so from a power-up count of 3 it differs from the RTL, and
       the proof of the patched netlist found no pairing of the registers.
     - medium
     - The patch forms the count as a full two-bit add of push less pop, as
       the RTL does.
     - Proof of the ECO netlist against the patched RTL (``make
       checks-eco1``), in ``release_1_1``
   * - E12
     - No case held a first early ``sec_last`` at the head of the skid
       buffer while the packer stalled. An ingress that records the index
       in every stalled cycle compares the index with itself, so two flag
       errors at different indexes start a hunt and the next clean sector
       is lost, and every run passed.
     - medium
     - The backpressure run gets two flag errors at indexes 730 and 731 with
       ``unit_ready`` held as for a hunt, so that the second early
       ``sec_last`` waits for the stalled packer. The stall check requires
       that wait.
     - ``test=backpressure``, ``make check-hunt-stall`` (16 cycles) and
       ``make check-hunt-mutants``, in ``eco1_hunt_checks``
   * - E13
     - A repeat with ``sec_last`` on word 1,023 leaves ``slip_repeat`` set.
       No case followed it with a sector without any ``sec_last``, so a hunt
       entered without an early ``sec_last`` in the sector went unseen.
     - low
     - The geometry run gets that sequence, followed by two clean sectors
       that must have records.
     - ``test=geometry`` and ``make check-hunt-mutants``, in
       ``eco1_hunt_checks``
   * - E14
     - A reset sets the recorded index to word 0. Every sector after a
       reset in the cases had its first early ``sec_last`` elsewhere, so a
       reset that missed the record's validity went unseen.
     - low
     - The reset run gets a segment after a reset with a valid index whose
       first sector has ``sec_last`` on word 0 alone.
     - ``test=reset`` and ``make check-hunt-mutants``, in
       ``eco1_hunt_checks``
