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
limits, and rows V1 and V2 from the read-back of the hand-off views.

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
