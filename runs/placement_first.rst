First placements
================

The first two netlists of the RTL went through the whole placement flow: floorplan, power grid, scan swap,
global placement, scan stitching, repair and detailed placement. Both met setup at SS with the constraints'
uncertainties and 5% OCV, on ideal clocks:

=========================  =================  =================
Figure                     20,694 cells       20,830 cells
=========================  =================  =================
Core                       322.38 x 64.26 um  321.84 x 64.53 um
Middle band                26.8 um            27.1 um
clk_core WNS               +0.040 ns          +0.079 ns
clk_unit WNS               +0.554 ns          +0.382 ns
TNS                        0                  0
Cells after repair         not counted        22,318
SLVT share after repair    not counted        4.0%
Global placement overflow  0.100              0.0999
Scan flops                 4,307              4,319
clk_core chains            15 of 276          15 of 276 or 277
clk_unit chain             1 of 167           1 of 167
=========================  =================  =================

The targets after placement are a clk_core WNS of -0.056 ns or better and a clk_unit WNS of -0.094 ns or
better, so both runs meet them with room. The worst clk_core path of the second run starts at the ingress
skid buffer and ends in the packer's unit number::

    u_ingress.skid_head$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)   0.0
    ...
    u_packer.unit_number[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  975.4   data arrival time
    slack (MET)  +79 ps

The clk_unit domain is small (167 flops) and far from its period. The reset pins' bound of one core period
is met with 960 ps to spare at the reset synchronizers.

``scripts/check_floorplan.py`` passes on the second run with 1,002 checks: utilization, macro turns and
halos, pin edges, reserved tracks, 16 chains of one clock each, the scan enable tree (220 buffers and
inverters to 4,350 enables) and the padding of every listed cell.

Unchecked: hold is meaningful only after the clock tree, and the SS corner alone was loaded. The placed
picture is ``coronet_pua_placed.png``.
