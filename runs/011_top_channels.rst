.. ----------------------------------------------------------------------------
.. 011_top_channels.rst  Channel width between the slices
.. ----------------------------------------------------------------------------

======================================
Run 011: channels between the slices
======================================

1. Finding
==========

The CI floorplan check failed on the top's placed database::

    miss  block_channels  12.024 11.976 11.928  (at most 12.0 um)

The floorplan asks for channels of 11.988 um (222 sites), but the macro
placement moves each slice onto the 0.048 um grid of its pin tracks, so the
slices stand at x = 0, 165.168, 330.288 and 495.360 um and the first channel
is 24 nm wider than the specification's 12 um.

2. Fix tried
============

The row pitch was rounded down to the 0.048 um grid (165.120 um, channels
of 11.976 um) and the top was run again from the floorplan. Every channel
then met the limit, but the slices' clock buffers came out differently, the
top's mean clock latency moved from 499 to 572 ps at SS, and the record
inputs, whose hold margin is thin (run 006), missed hold at FF::

    figure final wns       5.9
    figure final hold_wns  -9.3
    figure final hold_tns  -2122.0

The 417 failing ends are the record-input flops (``rec_data`` to
``in_data_q``), and the last repair stage could not pad them within their
setup budget.

3. Outcome
==========

The fix was taken back, so the layout of run 006e stands, with its
+4.3 ps setup and +0.4 ps hold and the first channel at 12.024 um. The
channel miss stands in ``signoff/pending`` with this cause. The next try
keeps the rounded pitch and gives the record-input flops their early clock
and hold padding again on the new tree.
