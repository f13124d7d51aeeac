What limits the 2.0 layout at 1 GHz
===================================

``make worst-paths`` read the timing reports of the 1 GHz sign-off run of
the 2.0 layout (``signoff_2_0``, the same layout as ``release_2_0``) and
timed the two loops with its parasitics at 1.000 ns. Slack is in ns, setup
at SS and hold at FF, with 5% OCV. Levels count the cells between the
launching and the capturing point.

=============  =================================  =====================================  ======  =======  ======  ===================
Group          Startpoint                         Endpoint                               Slack   Data     Levels  Most delay in
=============  =================================  =====================================  ======  =======  ======  ===================
clk_core       ``u_enc.enc_nbits[0]``             ``u_packer.unit_number[22]``           +0.060  0.859    24      packer (89%)
clk_core       ``u_ingress.skid_head[0]``         ``u_ingress.advance_q``                +0.073  0.843    26      ingress (100%)
clk_unit       ``unit_ready``                     ``u_out.skid_last``                    +0.597  0.243    9       unit output (99%)
reset bound    ``rst_core_n``                     ``sec_ready``                          +0.004  0.210    9       ingress (60%)
reset bound    ``rst_core_n``                     ``map_valid``                          +0.039  0.231    10      map delta (43%)
reset bound    ``rst_core_n``                     ``unit_valid``                         +0.354  0.296    11      unit output (58%)
=============  =================================  =====================================  ======  =======  ======  ===================

The stall no longer crosses the strip in the cycle that uses it: the worst
``clk_core`` path now lies inside the packer, from the encoder's bit count
through the word count into ``unit_number``, and the next is the ingress's
own decision, from the skid head into ``advance_q``. The tightest path of
the block is the reset bound to ``sec_ready``, with about 165 um of wire
from the south pin to the west port. Hold is met at +0.013 ns at FF, on
short paths inside the encoder (``clk_core``) and the unit output
(``clk_unit``, +0.014 ns).

=========================================  =======================================  ======  ======  =========
Loop                                       Worst path                               Slack   Levels  Data (ns)
=========================================  =======================================  ======  ======  =========
Packer bit offset (``bit_fill``)           ``bit_fill[0]`` to ``bit_fill[5]``       +0.580  7       0.360
Head-table update with forwarding and      ``u_bank[1].upd_bucket[0]`` to           +0.177  15      0.758
the lookup stage's offsets, worst bank     ``upd_offset[22]``
Head-table read, macro to the update       ``u_bank[1]`` macro to ``upd_offset``    +0.127  14      0.820
stage
Head-table write, update stage to macro    ``u_bank[2].upd_bucket[27]`` to the      +0.687  3       0.200
                                           macro
=========================================  =======================================  ======  ======  =========

Both loops keep their one-cycle form. The bank's loop now also carries the
subtract and compares that moved into the lookup stage, behind the
forwarding multiplexer, and keeps 0.177 ns at 1.000 ns.

Not run: the loops at FF, and hold split by unit in the shift mode.
