First whole sign-off run
========================

The first routed layout was judged by every check in both modes while it still had router violations, to
find what else would fail. It took 12.5 minutes with eight jobs. Fifteen checks passed, among them clocks,
placement, grid, macros, bench and coverage::

    SIGNOFF FAIL coronet_pua (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings,
    routing, power, ir, drc, lvs, parasitics, slack, electrical, record

Every check that reads the routed netlist stopped in the netlist reader::

    ERROR: Cannot add cell `\u_bank[0].u_head.u_ram.u_macro_clk_core' because a signal with the same name
    was already created

The buffer that drives a macro's clock pins had the name of the net it drives. Those buffers now end in
``_buffer``, and the nets behind the rib delay buffers in ``_delayed``. The same clash left the ten macro
clock nets without parasitics.

The other faults and their fixes:

- Slack: the bound from the reset pins to ``sec_ready`` missed by 6.7 ps at SS. Setup had been repaired
  with the test controls free, where a path from ``scan_mode`` to ``unit_valid`` missed by 800 ps and led
  the repair. Setup is now repaired in the functional mode and hold with the test controls free.
- Electrical: ``map_valid``, ``sec_valid`` and ``unit_ready`` met logic with no buffer, because repair had
  removed their port buffers. Every switching port now keeps a buffer of its own, which repair may not
  touch.
- The worst path also showed clock buffers turned SLVT by repair (``BUFx16f_ASAP7_75t_SL`` behind a lane's
  clock gate). The clock cells are now dont-touch once the tree is built.
- Routing and LVS: 117 shorts between neighbouring 128x64 macro pins (see `Pins of the turned macros
  <macro_pin_access.rst>`_).
- DRC: 1,249 M8 areas, 1,251 and 379 V1 spacings, 399 V8 spacings and 244 V8 widths in the grid's via
  stacks (see `Rail stacks on the routing tracks <power_grid_stacks.rst>`_), 45 V4 spacings at the FIFO's
  pins, 4 M9 lengths at the straps' ends and 15 V0 widths. None of them came back in the second run.
- Record: there is no ``runs/signoff.csv`` yet.

=================================  ===============
Figure                             First run
=================================  ===============
Setup slack, worst                 -0.007 ns
Hold slack, worst                  +0.008 ns
Router violations                  not read
DRC rules failed                   8
Wire length                        234,380 um
=================================  ===============
