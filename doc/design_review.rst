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
right in each, and only the cases changed. The review of release 2.0, the
1 GHz speed grade, has its own section and table below, with rows S1 to S5
of its plan review, findings F1 and F2 of the review of its timing
changes, and faults F3 and F4, found in the built layouts. Its S rows are
not the S rows of the first table.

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
       ``unit_valid`` are ANDed with a reset that the pins assert
       asynchronously.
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

Release 2.0
-----------

The plan of release 2.0 was reviewed against the requirements and the
released design's specification, interface, ECO document and worst-path
record by one reviewer with no part in it (rows S1 to S5). The reviewer
confirmed the output margins (2.6% at 1 GHz, 14% at 900 MHz), the scaled
macro power and the two loops' slack at 1.000 ns. The design of the timing
changes was then reviewed before the RTL was written, by one reviewer with
concrete cases and a small cycle model (F1 and F2). That review found no
high or medium fault.

Runs are named by their record under ``runs/``: ``closure_1ghz`` for the
placement and routing of the 2.0 RTL at 1 GHz, and ``release_2_0`` for the
release run, whose sign-off of both configurations runs every bench run at
1.000 ns and at 1.111 ns. Tests are named by run and case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan held ``sec_ready`` and ``map_valid`` low from a register of
       their own. Every other flop resets synchronously, so with
       ``rst_core_n`` falling 0.3 ns after edge k and ``sec_valid`` high,
       ``sec_ready`` stays high and the word is handed over at edge k+1,
       the edge that clears the skid buffer. The word is lost.
     - high
     - The ports stay gated asynchronously, as in 1.x, by a signal ahead of
       the reset tree: ``port_rst_n = rst_a_n & (reset_stage2 | scan_mode)``,
       with ``sec_ready = ready_q & port_rst_n`` and ``map_valid =
       record_valid & port_rst_n``. The pins close the gates through two
       gates, a path that the timer follows, and the synchronizer's second
       stage opens them. Logic budget from the pin at 1 GHz: 213 ps to
       ``sec_ready`` and 268 ps to ``map_valid`` (1.0 spent 255 and 273 ps).
     - Reset run, segment 0 (and segments 6, 9, 10, 11 and 13):
       ``rst_core_n`` asserted about 0.16 ns after a core edge with
       ``sec_valid`` and ``sec_ready`` high, and the next packet's first word
       offered as the reset ends, at 1.000 and 1.111 ns. The reset bounds
       to ``sec_ready`` and ``map_valid`` at SS in both sign-off
       configurations of ``release_2_0``, and ``closure_1ghz``
   * - S2
     - The plan cut the ``sec_`` and ``map_`` budgets to 450 and 400 ps at
       1 GHz. A write-buffer path of 490 ps meets the 500 ps budget, the
       block uses 1,000 - 450 - 33 = 517 ps inside, and the chip needs
       1,040 ps in a 1,000 ps cycle, though both blocks pass their own
       sign-off.
     - high
     - The budgets stay at 500 and 445 ps at both grades, since the
       neighbours' clock-to-output, setup and chip routes do not shrink with
       the period. The block takes the whole cut: 467 ps inside for the
       ``sec_`` inputs and 522 ps for the ``map_`` outputs at 1 GHz.
     - The locked limits ``signoff/coronet_pua_1ghz.limits.toml``; port
       slack in the 1 GHz sign-off of ``release_2_0``
   * - S3
     - A register fed with 1.x's same-cycle ``advance`` decides each beat a
       cycle late. (a) After an input gap it makes a beat from an empty
       skid, so a lane's history write falls in another beat and the
       tokens depend on the gap. (b) At a hunt decided on word 1,023, the
       next word opens a sector before ``hunt`` is set, so every hunt slips
       one word again and no record leaves. (c) The packer's stall arrives
       a beat late, so a beat already decided meets a full queue or a
       flush.
     - high
     - The ingress registers the decision for the next cycle, formed from
       the state after this cycle's pop and without the word pushed in this
       cycle (``skid_left``, ``next_head``, ``in_sector_next``,
       ``hunt_next``, ``drain_next``, the configuration as it will be), with
       a third skid entry for full rate. The packer's queue grows to six
       words, so its stall at more than two words leaves room for the beat
       already decided and one more, and the ingress holds the beat after a
       marker beat at the packer (``pack_marker``).
     - (a) Identical run: one idle cycle before words 512, 257, 770 and 3
       (each word phase) and before words 1, 2, 1,021, 1,022 and 1,023, and
       one right after word 1,023. (b) Reset run, segment 15: at full rate
       with no idle cycle, a 500-word slip found by the hunt, a
       configuration word, and a second slip whose hunt a configuration
       word right after word 1,023 ends; and the hunt mutant
       ``decision_before_hunt``. (c) Backpressure run, sector 1:
       ``unit_ready`` low for 856 unit cycles on incompressible data at full
       input rate, the packer holding the input off for up to 1,358 core
       cycles in a row at 1.000 ns. All at 1.000 and 1.111 ns, in
       ``release_2_0``
   * - S4
     - The outline is fixed, and the folded hunt and the third skid entry
       add flops, so the starting utilization rises above 1.0's 50%, which
       the plan and the floorplan check kept.
     - low
     - The floorplan takes the outline fixed at RTL freeze (5,978 sites by
       240 rows) and no longer sizes the core from the synthesized area.
       ``scripts/check_floorplan.py`` checks the die against the fixed
       outline and holds the starting utilization between 50% and 52%. The
       records give 2.0's 51.1% beside 1.0's 50.0% (folded 1.1 RTL: 50.1%).
     - ``make check-floorplan`` and the utilization check on the 2.0 build
       in ``release_2_0``; ``closure_1ghz``
   * - S5
     - After the fold nothing rebuilds release 1.1, so a change of tools or
       kit could break it unseen, and its ECO stage left the tree.
     - low
     - ``make release`` also runs ``make release-1.1``: a clone of commit
       ``b6d108f`` under ``build/release_1_1/src`` runs that commit's own
       ``make release``, which must give two SIGNOFF PASS lines.
     - ``release_2_0``, with the two verdicts of release 1.1
   * - F1
     - With copies of the synchronizer's second stage for the port gates,
       each copy and ``reset_stage2`` sample ``reset_stage1``. If
       ``reset_stage1`` is still unresolved after most of a period, a copy
       could release a cycle before the core, and ``sec_ready``
       (``ready_q`` resets to 1) would take a word that the skid's
       synchronous reset then drops. The source would be one word off
       until the hunt finds it.
     - low
     - The port gates take ``reset_stage2`` itself, on a branch ahead of the
       reset tree, and no copy is made. The ports and the core then leave
       reset on the same flop's edge, and ``reset_stage1`` feeds that one
       flop alone, as a two-flop synchronizer must. Resetting ``ready_q`` to
       0 instead would break the rule that ``sec_ready`` rises on the second
       core edge after a reset ends.
     - The crossings check of both sign-off configurations in
       ``release_2_0`` (the first stage feeds one flop of its own clock);
       reset run, segment 0, for the release edge
   * - F2
     - ``advance = rst_n & advance_q`` would keep a path in one cycle from
       ``reset_stage2`` through the reset tree, ``advance`` and the packer's
       counters, the path that the registered decision takes out.
     - low (timing)
     - ``advance = advance_q``. ``advance_q`` and the decision registers are
       cleared by the synchronous reset, so no beat happens from the first
       edge in reset on. A beat in the cycle in which a reset asserts may
       still reach the macros, and the reset discards it (bank buckets are
       invalid after reset, a history row is written before it is read,
       the FIFO write does not follow ``advance``).
     - The placed and routed timing reports of ``closure_1ghz`` show no path
       from the reset tree through ``advance``
   * - F3
     - Found while closing, not by the review. With ``port_rst_n`` taken
       from ``reset_stage2`` alone, the gates close through that flop's
       asynchronous clear, which the timer does not follow, so no path
       bounded the reset to ``sec_ready`` and ``map_valid`` in the
       functional mode. A hand count on the routed layout at SS gave about
       400 ps of logic from ``rst_core_n`` to ``sec_ready`` (137 ps to the
       clear pin, about 90 ps through the flop, 177 ps to the port) against
       the 213 ps budget.
     - high
     - ``port_rst_n = rst_a_n & (reset_stage2 | scan_mode)``: the pins close
       the gates through two gates, a timed path, and the second stage opens
       them as before. The skid takes words by ``ready_q`` and the
       synchronized reset, so the pins reach no register or clock gate but
       through the synchronizer (sign-off's crossings check failed on 168
       such endpoints while the skid used ``sec_ready``).
     - The reset bounds to ``sec_ready`` and ``map_valid`` at SS in both
       sign-off configurations of ``release_2_0``; reset run, segment 0
   * - F4
     - Found after the 2.0 layout was routed, not by the review.
       ``unit_valid = out_valid & rst_n`` took the unit synchronizer's
       output, so with ``scan_mode`` at 0 the pins reached the port only
       through the clear of ``u_unit_reset.reset_stage2``. The bound of
       1,876 ps that sign-off reported (+0.354 ns at 1 GHz) ran through a
       consensus input of the port's OA222 that can never change its
       output, and the real path was timed at neither grade.
     - high
     - ``unit_valid = out_valid & port_rst_n`` with the unit synchronizer's
       ``port_rst_n``, as the core ports are gated. With the pins' AND now
       driving the unit gate too, the placer drew it east and the bound to
       ``sec_ready`` missed by 5.6 ps at 1 GHz, so the flow places that
       AND and the core gates' reset term at ``rst_core_n``.
     - ``make check-port-reset``, which failed on the layout before the fix
       (the pins closed ``unit_valid`` in none of the held register
       states) and must fail on its planted fault
       (``make check-port-reset-bad``); the reset bounds at SS in both
       sign-off configurations; reset run, segment 0

The reviewer also found these cases sound in the cycle model: full rate
from reset; one-cycle gaps at each word phase and across word 1,023; long
gaps; configuration packets with and without markers under ``unit_ready``
high and low; hunt entry with the skid full; a configuration word right
after word 1,023; 200 unit cycles of ``unit_ready`` low on incompressible
data, where the packer's queue tops out at six words and nothing is lost; a
marker meeting the queue threshold; and the bank forwarding cases.

The case of row E12 moved with S3. Its two flag errors sat on words 730 and
731 so that the second early ``sec_last`` waited for a stalled packer. The
2.0 stall pattern no longer held word 731 (``make check-hunt-stall``: "no
first early sec_last waited 2 cycles in a row"), so the backpressure run now
puts them on words 769 and 770, and word 770 waits 17 cycles at both
periods. The row above keeps the 1.1 case as it was reviewed.
