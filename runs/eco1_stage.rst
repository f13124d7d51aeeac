ECO 1 stage on the routed 1.0 database
======================================

The stage ``flow/eco1.tcl`` (``make eco1``) patches the routed 1.0 database
``build/flow/eco/coronet_pua.def`` with the hunt for a packet start. This
record gives the bounds of the ECO's own targets, derived from the patch
before the recorded run, and then what the run did.

Bounds of the ECO targets
-------------------------

The bounds come from the patch in ``flow/eco1.tcl`` and from the 1.0
netlist, and stand in ``signoff/coronet_pua_eco1.toml``.

================ ======== ==============================================================
Figure           Bound    Derivation
================ ======== ==============================================================
cells_moved      0        Every start cell is locked while the new cells are placed
cells_added      75 to    13 flops and 62 gates of the patch, at least. On top of that
                 147      at most two delay cells on each of the 31 new timing ends (13
                          flop inputs, 14 scan inputs, 4 skid pointer inputs) and 10
                          buffers for the slew and load of the tapped nets
cells_removed    1 to 10  The AO32 that formed ``~head_word``, and at most the nine gates
                          of the 1.0 next state of ``skid_count``, ``skid_head`` and
                          ``ready_q`` (three full adders, their two inverters, the ``pop``
                          OR and three output gates) that drive nothing else
nets_rerouted    240      About 120 nets that the patch touches (75 new outputs, 38
                          tapped nets, 10 for delay cells), and as many again for
                          neighbours that the router moves to make way
================ ======== ==============================================================

While the stage was written, trial runs on the same database measured 75
cells added, 10 removed and 139 nets rerouted, inside these bounds.

The run
-------

The recorded run is ``make eco1`` on the routed 1.0 database of the build
of commit ``0ca19ed``, followed by ``signoff run
signoff/coronet_pua_eco1.toml --record`` (``eco1_signoff``, SIGNOFF PASS,
29 checks passed) and ``make checks-eco1`` (all nine own checks passed).

The taps were found as planned: ``data_beat`` on ``_06520_``,
``config_take`` on ``_06533_``, ``~head_word`` from the AO32 ``_22806_``,
and 161 nets of the core reset tree. All 13 new flops went on the free leaf
``clknet_leaf_7_clk_core_rib_1`` and into chain 3 between
``hash_tag[7]`` and ``hash_bucket[27]``, which now holds 293 flops. The
stage took off 11,487 fillers in a box of 28 x 23 um round the new cells
and put back 11,000 of them under their own names.

The frozen check's figures, against the bounds above:

================ ======== ======== ===============================================================
Figure           Bound    Measured Cells
================ ======== ======== ===============================================================
cells_moved      0        0
cells_added      75-147   80       75 of the patch, 5 hold buffers
cells_removed    1-10     10       ``_22806_``, ``_37373_`` to ``_37378_``, ``_38117_``,
                                   ``_38118_``, ``_38707_``
cells_resized    none     0
nets_rerouted    240      143      118 routed again by the stage, 25 neighbours moved by the router
================ ======== ======== ===============================================================

Hold was repaired in two passes. Before the route, four buffers went on
two links: the new scan link from ``hash_tag[7]`` into ``slip_repeat``, and
the 1.0 scan link from ``cfg_depth[0]`` into ``ready_q``, whose capture
clock arrives later now that its leaf carries the 13 new sinks. After the
route the new scan link from ``hunt`` into ``hash_bucket[27]`` read +2.6 ps
on the extracted wires, under the 12 ps margin, and took one more buffer.
On sign-off's FF parasitics the worst new link then holds +18.3 ps
(``hash_bucket[27]/SI``), the worst new data input +28.7 ps
(``slip_word[6]/D``), and the block's worst hold is the 1.0 path at +12.4
ps. The router started from 33 violations and ended with none.

The worst setup paths at SS, from sign-off's reports:

================================================ =============== ===============
Path                                             Release 1.0     ECO 1
================================================ =============== ===============
``rst_core_n`` to ``sec_ready`` (reset bound)    +0.069 ns       +0.069 ns
``rst_core_n`` to ``map_valid``                  +0.106 ns       +0.106 ns
``advance`` into ``u_packer.unit_number[20]``    +0.134 ns       +0.130 ns
                                                 (from           (from
                                                 ``skid_head``)  ``word_index[5]``)
Bank 1 candidate offset                          +0.145 ns       +0.145 ns
================================================ =============== ===============

The ``advance`` path now starts at ``word_index[5]`` and runs through the
AO331 that replaced the AO32, 3.6 ps slower than the 1.0 path. A first
version of the stage lost 15 ps on it: three new loads on the ``QN`` of
``skid_head`` slowed its launch by 8 ps, and two new flops on its clock
leaf made it 3 ps later. One buffer for the ECO's loads of ``skid_head``,
and a free leaf other than ``skid_head``'s, gave back 11 ps.

========================== =============== ===============
Figure (sign-off)          Release 1.0     ECO 1
========================== =============== ===============
Setup slack, worst, SS     +0.069 ns       +0.069 ns
Hold slack, worst, FF      +0.012 ns       +0.012 ns
Cells, synthesized         21,412          21,476
Cells, placed              28,894          28,964
Cell area                  4,139.6 um2     4,151.9 um2
Wire                       222,651 um      223,348 um
Router, DRC violations     0, 0            0, 0
Static IR drop             2.02%           2.02%
Power at the workload      73.00 mW        73.03 mW
Clock skew (sign-off)      31.8 ps         31.8 ps
========================== =============== ===============

The synthesized count of ECO 1 is that of the patched copy, which only
gives the new registers their names and the proof its hints. The layout
keeps the 1.0 netlist with the patch.

Not checked: antennas (the kit has no rules), and the DRC deck ran on 47 of
the die's 231 windows, as for release 1.0.
