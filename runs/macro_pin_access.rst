Pins of the turned macros
=========================

The first detailed route stopped before its first pass, because the router found no way into 1,910 macro
pins, starting with ``u_fifo.u_ram.u_macro/rdata_out[0]``.

Both macros have their signal pins as 24 nm squares of M4 on one edge, made to be met by an M4 wire running
east or west. Turned to face the band, the pins form a row along a horizontal edge, and each can only be
reached by a via from M5. Such a via needs the pin on an M4 track and an M5 track at once, and room on M4
around the pin. The floorplan had placed the macros for their supply stripes alone, so the pin rows lay
8 nm to 26 nm off the M4 tracks and most pins off the M5 tracks.

The fixes, in the order they were tried on the same netlist:

- Each macro is moved off the core edge until its pin row lies on an M4 track (32 nm to 40 nm). 1,224 pins
  still had no access, every pin of the 256x128 RAMs among them.
- Each macro now takes the place nearest to its slot where its VDD stripes keep their place on the free M7
  tracks and its pins fall on M5 tracks. The north row needs the mirror image of the plain turn for that
  (MXR90 instead of R90), since a move of one reserved period shifts the pins by a third of an M5 pitch.
- The flow reads run-time copies of the two abstracts in which the M4 obstruction ends 0.1 um from the pin
  edge, as it already does in the kit's 128x64 abstract. The 256x128 abstract obstructed M4 up to its edge,
  so no via could land on its pins.

The route then ended with 1,737 violations left, 645 of them between neighbouring 128x64 pins (117 of
them shorts) and 1,087 between those pins and the macros' own supply stripes. The stripes of that
abstract end 48 nm from the signal pins, and wide metal needs 72 nm, so a third of the pins sat next to a
stripe end that no via pad could clear. The run-time copies now end the M4 supply stripes at the same
0.1 um line as the obstruction.

==============================  ===========  =============  ==============  ==============
Router result                   As placed    Rows on M4     Pins on M5,     Stripes pulled
                                                            obstruction     back
==============================  ===========  =============  ==============  ==============
Pins without access             1,910        1,224          0               0
Violations at macro pins        not routed   not routed     1,732           0
Shorts (sign-off's trace)       not routed   not routed     117             0
==============================  ===========  =============  ==============  ==============

The shorts were counted by the router's check and again by the first whole sign-off run. The run-time
abstracts are written by ``flow/macro_lef.py`` into ``build/flow/macros``, and sign-off must read the same
copies, or its macro and routing checks see other shapes than the router did.
