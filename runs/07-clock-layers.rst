Clock nets above the leaf level on M6 and M7
============================================

Global routing keeps clock nets that reach no register or memory clock pin to M6 and M7
(``set_routing_layers -clock``), but the detailed router left some of them on lower layers. The
rule check on the first routed layout reported 133 shapes::

    FAIL clock_layers: 133 violations, such as {clock_spine_west M5 (108.768 63.108 108.792 63.132)} ...

Most were vias and short jogs within about 2 um of a pin. The real faults were an 8.8 um M4
segment of the west spine (x = 97.8 to 106.6 um) and 10 to 25 um detours on M4 and M5 of two ribs
and one branch root.

- The trunk, spine and ribs had a rule of twice the width and spacing. The router wrote all of it
  as taper (DRT-9973: M6 and M7 have no cut for the wider metal), 1,778 um in all, so the rule was
  dropped. The check then found 125 shapes.
- The router has a command of its own that holds nets to a layer range in detailed routing. With
  it on the 711 clock nets above the leaf level, one net kept an 8.5 um M5 segment, and on the
  layouts since none.

.. list-table::
   :header-rows: 1

   * - layout
     - shapes off M6 and M7 beyond pin access
   * - first route
     - 133
   * - without the wide rule
     - 125
   * - with the router's layer range
     - 11, then 0 (790 nets)

The flow computes the nets (``upper_clock_nets``) and sources the router's hook, which
``ROUTE_HOOK`` names, before global routing, detailed routing and the ECO. The hook belongs to
the tool layer and is one line. Without it the rule check fails on the clock layers.
