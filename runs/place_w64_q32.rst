==============================
place-w64-q32: first placement
==============================

The first full-size run through detailed placement, at 64 wheel slots, with
the append queue at 32 entries and no setup repair after resizing. It placed
55,604 standard cells (plus 2,506 taps) at 54.9% utilization and missed setup
by 68 ps.

::

    u_conflation.u_last_publish.u_macro/addr_in[3] (fakeram_256x64) 1091.00 1158.99  -67.99 (VIOLATED)
    u_conflation.u_last_publish.u_macro/addr_in[2] (fakeram_256x64) 1091.00 1132.14  -41.14 (VIOLATED)

The path starts at the append queue's read pointer, fans out to the 32:1
head select (three BUFx10 levels), and ends on the last-publish address after
the address priority mux. The queue was then grown to 88 entries for the
worst burst, which lengthens the head select, and a setup repair
(``repair_timing -setup``) was added after the design repair of the
placement stage. Run ``place-w64`` is the result.
