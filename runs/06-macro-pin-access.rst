Memory pins between M5 tracks
=============================

The first detailed route left 455 violations after four rounds, all at the west pins of the two
``fakeregfile_128x64`` macros placed in R0 (x = 145.1 and 172.9 um)::

    Violations left: 228 Metal Spacing on M4, 104 Short on M4, 65 Lef58EolKeepOut on M4,
    44 Lef58SpacingEndOfLine on M4, 5 Cut Spacing on V5, ...
    violation type: Short  srcs: net:_016733_ net:VSS  bbox = (145.0920, 88.9920) - (145.1280, 89.0160) on Layer M4

In this macro the M4 supply pins start 24 nm behind the signal pins, at the same heights. Where an
M5 track passes through a signal pin, the router drops a via onto it, and the via's M4 patch
touches the supply pin. A first fix put every pin column on an M5 track, and all four
``fakeregfile_128x64`` macros then failed (1,519 violations). The floorplan now puts each pin
column midway between two M5 tracks, so the pins are reached along M4 from the channel.

.. list-table::
   :header-rows: 1

   * - pin columns
     - router violations
   * - as placed on the site grid
     - 455
   * - on an M5 track
     - 1,519
   * - midway between M5 tracks
     - 0 (detailed route 25 s)

The change is in the floorplan stage (``between_tracks`` in the macro placement). Macros move by
at most 24 nm, and the floorplan check still passes.
