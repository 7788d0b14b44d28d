Partition placement
===================

Runs e1 to e4 placed ``nias_engine`` from successive RTL on a 1.5:1 core sized at 53%
for the synthesized cells after the scan swap (165.24 x 110.16 um), with the six macros
in facing pairs along the north edge, the pins on the south edge and the M6 reserve as
22 bands. Slack is at SS with placement parasitics and ideal clocks, after
``repair_design`` and before any timing repair.

=====  ==============  ======  ======  =====  ========  =========  ========
Run    RTL             Cells   Flops   Util   WNS (ps)  TNS (ps)   Overflow
=====  ==============  ======  ======  =====  ========  =========  ========
e1     16:33           37,982  8,152   54.2%  -57.4     -528       0.100
e3     16:53           37,463  7,961   54.2%  -27.9     -136       0.099
e4     17:02           37,790  8,123   54.2%  -71.2     -417       0.099
e4b    e4, no delay    --      8,123   --     -57.0     -507       --
       cells in repair
=====  ==============  ======  ======  =====  ========  =========  ========

The worst paths, from the placement reports::

  e1  u_front.u_estimator.d_i -> pp_i_high            -57.4  residual square, 16x8 partial product
  e3  u_front.u_equalizer.product_ii -> eq_a          -27.9  ii + qq and the shift in one stage
  e4  u_back.active_valid -> softbuf g_macro[1] wd_in -71.2  one flop gates 256 write-data bits
  e4  u_front.u_equalizer eq_b[19], hi_high[22]       -59.9  h_i x h_i[7:0] and the sum in one stage
  e4  u_front.u_demapper weighted_a[26]               -22.8  |x| x wm

Each is a stage that holds a multiply and an add, or one flop with a wide fan-out, so
the fix is in the RTL: a stage after the partial products, and the write-enable copied
per bank. Barring delay cells from repair (e4b) left a macro address net buffered with
weak cells, so they stay allowed. In every run the floorplan check passed, the stage
report showed no withdrawn cell and SLVT at 5 to 7%, and the placed netlist with its
chains was proved equal to the RTL with scan enable low.

.. image:: images/r02_engine_place.png

Layout of e4 after detailed placement (macros north, pins south).
