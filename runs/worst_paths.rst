What limits the signed-off layout
=================================

The tables below come from the timing reports of the whole sign-off run
``signoff_final_limits`` (commit ``17a0bdc``, clean checkout, SIGNOFF PASS),
not from the flow's own reports. ``make worst-paths`` writes them with
``scripts/worst_paths.py``, which reads sign-off's ``setup.rpt``,
``hold.rpt`` and ``sta.tsv`` of each mode and corner, and gives each path's
delay to the unit of each cell from ``scripts/cell_units.py``. Levels count
the cells between the launching and the capturing register, repair buffers
included. Slack is in ns, setup at SS and hold at FF, with 5% OCV.

Setup at SS
-----------

================  ============================  ===============================  ======  =======  ======  ===================
Mode, group       Startpoint                    Endpoint                         Slack   Data     Levels  Most delay in
================  ============================  ===============================  ======  =======  ======  ===================
func, clk_core    ``u_ingress.skid_head``       ``u_packer.unit_number[20]``     +0.134  0.884    29      packer (54%)
func, clk_core    ``u_ingress.skid_head``       ``u_packer.unit_number[21]``     +0.134  0.884    29      packer (54%)
func, clk_core    ``u_ingress.skid_head``       ``u_packer.unit_number[23]``     +0.139  0.879    29      packer (53%)
func, clk_core    ``u_ingress.skid_head``       ``u_packer.unit_number[19]``     +0.142  0.881    28      packer (54%)
func, clk_core    ``u_bank[1].u_head``          ``u_bank[1].u_head``             +0.145  0.913    20      bank 1 (100%)
                  ``.upd_bucket[16]``           ``.cand_offset[0]``
func, clk_unit    ``unit_ready``                ``u_out.skid_data[6]``           +0.645  0.193    5       unit output (96%)
func, clk_unit    ``unit_ready``                ``u_out.skid_data[8]``,          +0.646  0.192    5       unit output (96%)
                                                ``[3]``, ``[17]``, ``[12]``      +0.647
shift, clk_core   same five paths as func                                        +9.023  0.884    29      packer (54%)
shift, clk_unit   same five paths as func                                        +8.769  0.193    5       unit output (96%)
================  ============================  ===============================  ======  =======  ======  ===================

The worst ``clk_core`` paths start at the ingress skid buffer's head flag,
which decides ``advance``, the pipeline's single stall. About 410 ps go to
forming ``advance`` and carrying it about 200 um east to the packer, and
470 ps to the packer's word and unit counters, where ``unit_number`` takes
its carry from a 24-bit increment. The bank path is the way qualification of the
update stage: tag compare, position compare and the offset subtract of four
ways, then the priority pick, all in ``u_bank[1]``.

The ``clk_unit`` domain has 0.645 ns to spare. Its worst paths run from the
``unit_ready`` pin into the output skid buffer.

Reset and crossing bounds
-------------------------

These paths are bounded by ``set_max_delay`` in both modes' constraints, and
the table gives each bound's worst slack at SS in ``func``.

======================================  ===============================  ===============================  =======  ======
Path                                    Startpoint                       Endpoint                         Bound    Slack
======================================  ===============================  ===============================  =======  ======
Gray write pointer into ``clk_unit``    ``u_fifo.write_gray[1]``         ``u_fifo.u_sync_write``          1.111    +0.991
                                                                         ``.sync_stage1[1]``
Gray read pointer into ``clk_core``     ``u_fifo.read_gray[3]``          ``u_fifo.u_sync_read``           1.111    +0.982
                                                                         ``.sync_stage1[3]``
FIFO flag column into ``rd_last``       ``u_fifo.last_flags[96]``        ``u_fifo.rd_last``               1.111    +0.790
``rst_core_n`` to ``sec_ready``         ``rst_core_n``                   ``sec_ready``                    1.111    +0.069
``rst_core_n`` to ``map_valid``         ``rst_core_n``                   ``map_valid``                    1.111    +0.106
``rst_core_n`` to ``unit_valid``        ``rst_core_n``                   ``unit_valid``                   1.876    +0.372
Reset pins to the synchronizers         ``rst_core_n``                   ``u_unit_reset.reset_stage1``    1.111    +0.676
(recovery)
``rst_unit_n``, worst endpoint          ``rst_unit_n``                   ``unit_valid`` gate input        1.111    +0.867
======================================  ===============================  ===============================  =======  ======

The bound to an output port includes the port's outside budget (500 ps for
``sec_ready``, 445 ps for ``map_valid``, 940 ps for ``unit_valid``), and the
reset pin's arrival counts from the mean clock arrival, 287 ps at SS. The
reset to ``sec_ready`` is therefore the tightest path in the block. Its 255
ps of logic are the ``rst_core_n`` buffer tree and the gate that holds
``sec_ready`` low while the core domain is in reset. In shift mode the scan
reset bypass adds paths from ``rst_core_n`` into the packer's counters, with
+0.121 ns under the same 1.111 ns bound.

Hold at FF
----------

================  ===============================  ===============================  ======  ======  ==================
Group             Startpoint                       Endpoint                         Slack   Levels  Most delay in
================  ===============================  ===============================  ======  ======  ==================
clk_core          ``u_lane[0].u_match``            ``u_enc.match_offset[1]``        +0.012  2       lane 0 (56%)
                  ``.cnt_offset[2]``
clk_core          ``u_enc.slot[4][51]``            ``u_enc.slot[4][47]``            +0.013  1       encoder
clk_core          ``u_lane[0].u_match``            ``u_enc.match_offset[0]``        +0.013  2       lane 0 (55%)
                  ``.ver_offset[3]``
clk_core          ``u_enc.close_lba[11]``          ``u_enc.close_lba[4]``           +0.013  1       encoder
clk_core          ``u_bank[3].u_head``             ``u_bank[3].u_head``             +0.013  1       bank 3
                  ``.bucket_valid[81]``            ``.bucket_valid[31]``
clk_unit          ``u_fifo.u_sync_write``          ``u_out.skid_data[20]``          +0.013  0       scan path
                  ``.sync_stage1[7]``
clk_unit          ``u_out.out_data[16]``           ``u_out.out_data[53]``           +0.014  1       unit output
clk_unit          ``u_out.out_data[34]``           ``u_out.skid_data[55]``          +0.014  1       unit output
clk_unit          ``u_out.out_data[5]``            ``u_out.skid_data[4]``           +0.014  1       unit output
clk_unit          ``u_out.out_data[4]``            ``u_out.skid_data[15]``          +0.015  1       unit output
================  ===============================  ===============================  ======  ======  ==================

Shift mode gives the same ten paths and slacks, because the scan flop's
own select does not remove the data pin's hold check. Most of the shortest
paths are scan connections between neighbouring flops, which the hold
repair padded to between 12 and 15 ps. Hold is met at every corner: +0.033
ns at SS, +0.022 ns at TT and +0.012 ns at FF.

The two loops
-------------

The architecture fixes two one-cycle loops. ``make worst-paths`` also runs
``scripts/loop_paths.tcl``, which times the routed block at SS with the
sign-off run's parasitics and reports each loop's worst path from its
registers back to themselves. Its slack agreed with sign-off's to within
1 ps on the endpoints that both report.

=========================================  ====================================  ======  ======  =========
Loop                                       Worst path                            Slack   Levels  Data (ns)
=========================================  ====================================  ======  ======  =========
Packer bit offset (``bit_fill``)           ``bit_fill[0]`` to ``bit_fill[4]``    +0.651  8       0.394
Head-table update with forwarding          ``u_bank[3].u_head.upd_bucket[9]``    +0.683  7       0.364
(``upd_bucket``), worst bank               to ``upd_bucket[25]``
Head-table read, macro to ``upd_bucket``   ``u_bank[3]`` macro to                +0.727  1       0.287
                                           ``upd_bucket[26]``
Head-table write, ``upd_`` to macro        ``u_bank[3].u_head.upd_bucket[9]``    +0.707  5       0.292
                                           to the macro's data pins
=========================================  ====================================  ======  ======  =========

The packer's offset update is an add of the beat's bit count and the
sector-end rounding, eight cells deep. The shifter takes its select from a
copy of the offset, so the loop drives only the adder. The head-table update
loop is a forwarding multiplexer, because the hit against the bucket in
flight is decided one beat ahead; the other banks' loops have three or four
levels, and bank 3 has seven because of repair buffers. Neither loop limits
the clock. The worst path into ``upd_bucket`` is the synchronous reset from
``u_core_reset`` (+0.505 ns).

A 10% faster core clock
-----------------------

At 1.010 ns every slack above drops by 0.101 ns. One endpoint then fails
(``sec_ready`` from the reset, -0.032 ns), and 33 others keep less than
0.1 ns: ten in bank 3, eight in the packer, seven in bank 1, three in lane 3,
two in the ingress, one each in lane 0 and bank 2, and ``map_valid``. The
first things to try, in order:

#. Hold ``sec_ready`` and ``map_valid`` low from a register cleared by the
   core synchronizer, not from a gate on the reset tree, which takes the
   tightest path out.
#. Register ``advance`` once at the middle of the strip, with one more word
   of skid in the ingress, so that the stall no longer crosses about 200 um
   in the same cycle as the packer's counters.
#. Move the bank's offset subtract into the lookup stage, where the stored
   positions arrive from the macro with 0.73 ns to spare.

Neither loop needs a change at that clock.

Margins given away
------------------

Every exception was read against these paths. The reset and crossing bounds
are one period of the faster clock or tighter, with hold taken off only
between the asynchronous clocks and from the reset pins. The one bound
longer than a core period is ``rst_core_n`` to ``unit_valid`` at 1.876 ns,
one period of ``clk_unit``, which samples the port. The path would not meet
1.111 ns less the port's 940 ps, but that bound would have no basis, since
``unit_valid`` leaves on ``clk_unit``. No path meets only through a
multicycle path, and hold is met at all three corners, so nothing was
changed.

Not run: hold was not split by unit for the ``shift`` mode's scan paths, and
the loops were timed at SS only.
