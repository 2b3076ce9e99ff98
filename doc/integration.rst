Chandalar-RXE integration
=========================

``chandalar_rxe`` is a hard block of 248.292 by 125.28 um on ASAP7, clocked by ``clk_core``
at 1.1 GHz (909 ps). It holds ten SRAM macros, 73,246 placed cells without taps and fill and
1,160 spare cells (own check), routes its signals on M1 to M7 and takes its supply on M9. The
packet pipeline abuts it on the west edge, the host bridge connects on the east edge, and clock,
reset and scan enter on the north edge. The functions, formats and handshakes of the ports are
given in the Chandalar-RXE interface, and the behaviour in the Chandalar-RXE specification.

These notes describe release 1.9. Figures are taken from its release, recorded in runs/24 (commit
abad1e0), and each names the part of it that made it. ``make signoff`` builds the block to GDS,
runs the block's own checks on the routed layout and then the sign-off, which is run ``full``.
Run ``handoff`` is ``make handoff``, which gathers the views from the same layout. The flow's
final stage reports +37.9 ps of setup slack at SS and +4.1 ps of hold slack at FF, and sign-off
in run ``full`` read +37.3 ps of setup slack (SS, at 909 ps) and +2.0 ps of hold slack (FF, in
both modes).

Changes in release 1.9
----------------------

Release 1.9 mends one fault of release 1.8's RTL that legal traffic showed at the ports, and is
laid out anew from its RTL. The ports, the handshakes, the port budgets and the period of 909 ps
are unchanged. At the ports:

- The spare overflow entry is reserved only for a connection that has dropped a put-with-signal
  and whose head lies below its table signal's PSN. In release 1.8 a probe of a marked pair could
  reserve it for the other connection of the pair, which had dropped nothing; when that
  connection's table signal was due and it had sent all it had, the reservation held until it
  sent again, and every resend of the put-with-signal that closes the dropping connection's gap
  was dropped with ``OVERFLOW`` (interface, 'Requests that meet', and the specification's
  'Signals').

The bench runs of run ``full`` measured 8 cycles from the west pins to W and one release per 18
cycles, as in release 1.8.

For the chip:

- The base layers and every mask are new. The pins, their layers, shapes and order and the die
  area are release 1.8's, since runs/24 found the two floorplans identical.
- The abstract LEF is written from this layout. In run ``handoff`` the abstract check passed it
  against the routed DEF, and the hand-off's ``chandalar_rxe.lef`` is byte for byte release 1.8's
  file. It carries no antenna figures, since the kit has no antenna rules.
- The timing models of run ``handoff`` are new and must replace release 1.8's. The clock gates'
  copies shorten the tree: at SS the clock insertion at the pin is 217.5 ps early and 288.6 ps
  late (243.4 and 317.0 ps in release 1.8). Of the port groups' worst figures at SS, the setup of
  the west inputs rises from 137.6 to 162.4 ps, that of the east inputs from 30.3 to 50.0 ps and
  that of the north inputs from -3.9 to 8.0 ps, the hold of the east inputs falls from 241.2 to
  217.2 ps, the latest east output moves from 581.7 to 557.0 ps and ``ing_ready`` from 513.7 to
  478.8 ps. The models' ``minimum_period`` at SS is 867.2 ps (869.3 ps), and their area falls from
  17,319.3 to 17,310.8 um2.
- The repair adds two registers, so the 16 scan chains hold 16,845 flops, 1,052 or 1,053 each
  (own check, see 'Scan').
- The block holds 58 complete spare groups, none of them used, and every register lies within
  25 um of one, the furthest at 22.71 um (own check).
- Power at the ``workload`` bench run is 77.8 mW as in release 1.8, and the static IR drop on the
  worst rail falls from 2.05% to 1.91% (run ``full``, estimates).

Changes in release 1.8
----------------------

Release 1.8 mends two faults of release 1.7's RTL that legal traffic showed at the ports, and is
laid out anew from its RTL. The ports, the handshakes, the port budgets and the period of 909 ps
are unchanged. At the ports:

- An ``OVERFLOW`` drop no longer holds the stages. In release 1.7 every drop was a notice to the
  scoreboard, and six waiting notices held every stage, so under a stream of responses a burst of
  drops lowered ``ing_ready`` far beyond the overflow hold. A drop now marks its connection's
  pair, and the scoreboard probes the marked pairs in free slots or, after 16 cycles of waiting,
  in a slot taken with ``axi_bready`` low for one cycle. The put-with-signal that closes a PSN gap
  is still written on a resend (interface, 'Ingress rate', 'AXI4 writes' and 'Requests that
  meet', and the specification's 'Signals').
- After an open's beat, ``ing_ready`` stays low until no ``HEAD`` event of the open's connection
  recorded before the open waits in the block, and such an event taken in that time does not
  count as reported. The packet pipeline must follow this rule for its window (see 'The sender's
  window'). In release 1.7 such an event could leave after ``ing_ready`` rose again, and a
  pipeline that took it as the head could fault the connection with ``WINDOW``.

The bench runs of run ``full`` measured 8 cycles from the west pins to W and one release per 18
cycles, as in release 1.7.

For the chip:

- The base layers and every mask are new. The pins, their layers, shapes and order and the die
  area are release 1.7's, since runs/23 found the two floorplans identical.
- The abstract LEF is written from this layout. In run ``handoff`` the abstract check passed it
  against the routed DEF, and the hand-off's ``chandalar_rxe.lef`` is byte for byte release 1.7's
  file, since the outline, the pins, the straps and the obstructions are the same. It carries no
  antenna figures, since the kit has no antenna rules.
- The timing models of run ``handoff`` are new and must replace release 1.7's. At SS the clock
  insertion at the pin is 243.4 ps early and 317.0 ps late (242.7 and 315.9 ps in release 1.7).
  Of the port groups' worst figures at SS in the two releases' model comparisons, the setup of
  the west inputs falls from 146.5 to 137.6 ps and that of the east inputs from 56.2 to 30.3 ps,
  that of the north inputs rises from -30.1 to -3.9 ps, the hold of the east inputs rises from
  236.6 to 241.2 ps, the latest east output moves from 584.5 to 581.7 ps and ``ing_ready`` from
  507.7 to 513.7 ps. The models' ``minimum_period`` at SS is 869.3 ps (894.2 ps), and their area
  grows from 17,177.0 to 17,319.3 um2.
- The repairs add 153 registers, so the 16 scan chains hold 16,843 flops, 1,052 or 1,053 each
  (own check, see 'Scan').
- The block holds 58 complete spare groups, none of them used, and every register lies within
  25 um of one, the furthest at 22.71 um (own check).
- Power at the ``workload`` bench run rises from 77.4 to 77.8 mW, and the static IR drop on the
  worst rail from 1.92% to 2.05% (run ``full``, estimates).

Changes in release 1.7
----------------------

Release 1.7 mends three faults of release 1.6's RTL that legal traffic showed at the ports, and is
laid out anew from its RTL. Release 1.6's function (EXOKAY as an ``AXI`` fault) is kept, now in
the RTL. The ports, the handshakes, the port budgets and the period of 909 ps are unchanged. At
the ports:

- Without backpressure, a payload byte leaves on W at most 8 cycles after its ingress beat. In
  release 1.6 a late-deciding and an early-deciding split put that decided in adjacent cycles
  filled the four-slot AW queue and held every stage for a cycle, so a line behind them could
  leave 9 cycles after its beat. The AW queue now has five slots (interface, 'Ingress rate').
- An ``OVERFLOW`` drop whose PSN is the head of its connection reserves a spare, ninth overflow
  entry for its resend, so the put-with-signal that closes a PSN gap is written on a resend. In
  release 1.6 it could be dropped on every resend and its connection never moved again. A drop
  now passes the scoreboard pipeline as a notice, so it can take ``axi_bready`` low for one cycle
  as a fault notice or an open does (interface, 'AXI4 writes' and 'Requests that meet', and the
  specification's 'Signals').
- Under a response in every cycle, releases leave one per 18 cycles (26 in release 1.6), because a
  due release counts its 16-cycle wait while the release ahead of it is in the pipeline (interface,
  'Atomic requests', and the specification's 'Scoreboard pipeline').

The bench runs of run ``full`` measured 8 cycles from the west pins to W and one release per 18
cycles.

For the chip:

- The base layers and every mask are new. The pins, their layers, shapes and order and the die
  area are release 1.6's, since runs/22 found the two floorplans identical.
- The abstract LEF is written from this layout. In run ``handoff`` the abstract check passed it
  against the routed DEF, and the hand-off's ``chandalar_rxe.lef`` is the abstract script's file
  byte for byte. It was not compared with release 1.6's abstract. It carries no antenna figures,
  since the kit has no antenna rules.
- ``axi_bresp[0]`` is an ordinary input with its own port buffer beside its pin (about 2 um
  away), as ``axi_bresp[1]`` has. In the timing models of run ``handoff`` its pin capacitance is
  0.74 fF at SS and 0.81 fF at FF, against 0.80 fF for ``axi_bresp[1]`` and 4.39 fF for
  ``axi_bvalid`` at SS (2.17 and 2.24 fF in release 1.6, through a spare buffer about 14 um into
  the block). Its arcs at SS span -190.2 to -89.7 ps (setup) and 180.4 to 277.0 ps (hold) over
  the tables, against -101.2 to -16.6 ps and 98.5 to 170.9 ps in release 1.6, and are now close
  to those of ``axi_bresp[1]``.
- The timing models of run ``handoff`` are new and must replace release 1.6's. The clock
  insertion at the pin moves later, at SS from 219.0 to 242.7 ps early and from 291.9 to 315.9 ps
  late. Of the port groups' worst figures at SS in the two releases' model comparisons, the
  setup of the west inputs falls from 180.9 to 146.5 ps and that of the north inputs from 12.1 to
  -30.1 ps, the hold of the east inputs rises from 197.5 to 236.6 ps, the latest east output
  moves from 558.3 to 584.5 ps and ``ing_ready`` from 540.0 to 507.7 ps. The models'
  ``minimum_period`` at SS is 894.2 ps, and their area grows from 16,835.9 to 17,177.0 um2.
- The repairs add registers, so the 16 scan chains hold 16,690 flops, 1,043 or 1,044 each, and
  chain 7's output is now true (own check, see 'Scan').
- The block holds 58 complete spare groups again, none of them used, and every register lies
  within 25 um of one, the furthest at 22.71 um (own check). ``spare_cells.tsv`` marks no spare as
  used.
- Power at the ``workload`` bench run rises from 76.8 to 77.4 mW, and the static IR drop on the
  worst rail falls from 2.03% to 1.92% (run ``full``, estimates).

Changes in release 1.6
----------------------

Release 1.6 made every B response other than OKAY an ``AXI`` fault of the connection, EXOKAY
included, where release 1.5 took EXOKAY as success. It was a metal-only ECO on release 1.5's
routed layout, on M1 to M7 and V1 to V6, which used two spare cells to read ``axi_bresp[0]``. Its
pins, outline and base layers were release 1.5's, and its timing models gained the setup and hold
arcs of ``axi_bresp[0]``.

Changes in release 1.5
----------------------

Release 1.5 is a base-layer spin of release 1.4 with spare cells for metal-only ECOs. The RTL, the
function, the ports, the handshakes and the period of 909 ps are release 1.4's. For the chip:

- The block holds 58 spare groups, 1,160 cells in all (986 spares and 174 tie cells), spread so
  that every register lies within 25 um of a complete group. Their cells cover 131.1 um2 and their
  footprints 157.3 um2 of the core. They leak about 1.3 uW at TT (the kit's typical tables), and
  the 116 spare flops load the clock tree's leaf nets with about 57 fF. ``make handoff`` lists
  every spare with its master, group, place and tie net in ``spare_cells.tsv``. A later
  functional change can use them by changing metal and vias alone, as the specification's 'Spare
  cells' describes.
- The pins, their order and the outline are unchanged, and the abstract LEF is the same file
  byte for byte as release 1.4's.
- The layout is new from the floorplan on, so the timing models are new and must replace release
  1.4's. At SS their ``minimum_period`` moves by up to 28.0 ps and the clock insertion at the pin by
  up to 5.2 ps, and the setup, hold and clock-to-output arcs move by up to 185, 129 and 244 ps at
  the tables' far ends (``flow/compare_views.py``). The models' area grows from 16,688.2 to
  16,835.9 um2, with the spares.
- The memory clock pins are clocked at the registers' mean arrival, as the routed layouts of
  earlier releases already were. The specification no longer asks for them 40 ps ahead.

Changes in release 1.4
----------------------

Release 1.4 is a faster speed grade: ``clk_core`` at 909 ps in place of 1,000 ps. The RTL, the
function, the ports and the handshakes are release 1.3's. The port budgets keep their values in
picoseconds, so the block keeps 91 ps less inside it on every port path. For the chip:

- The pins, their order and the outline are unchanged, and the abstract LEF is the same file
  byte for byte as release 1.3's.
- The timing models are new and must replace release 1.3's. Their ``minimum_period`` at SS is
  875.4 ps (926.0 ps before). The clock insertion at the pin moves earlier (at SS from 240.5 to
  223.8 ps early and 313.0 to 295.4 ps late), and the setup, hold and clock-to-output arcs move by
  up to 198, 111 and 248 ps at the tables' far ends (``flow/compare_views.py``, SS). The models'
  area grows from 16,658.9 to 16,688.2 um2.
- Power at the ``workload`` bench run rises from 73.04 mW at 1.0 GHz to 76.72 mW at 1.1 GHz (run
  ``full``, an estimate), and the static IR drop inside the block to 2.04% on the worst rail. The
  energy of the run falls from 453.7 to 433.6 nJ, because the 30 mW charged to the memories does
  not follow the clock and the run is shorter.
- A chip at 1.0 GHz can take the same layout and models. Every setup path then gains 91 ps, and
  hold, the clock tree and the port budgets do not depend on the period.

Changes in release 1.3
----------------------

Release 1.3 clocks each SRAM macro only in the cycles that access it: a clock gate in front of
every memory clock pin, enabled by the chip, read or write enable that already drove the macro.
The function, the ports and the handshakes are unchanged. For the chip:

- Power at the ``workload`` bench run falls from 110.82 mW to 73.04 mW (run ``full``, an
  estimate). The supply straps and pins are unchanged, and the static IR drop inside the block
  falls to 1.74% on the worst rail.
- The pins, their order and the outline are unchanged, and the abstract LEF is the same file
  byte for byte as release 1.2's.
- The layout is new from placement on, with the same floorplan, so the timing models change
  throughout. The clock insertion at the pin moves later (at SS from 205.0 to 240.5 ps early and
  304.4 to 313.0 ps late, the models' own figures below), and the setup, hold and clock-to-output
  arcs move by tens of ps at the tables' far ends (``flow/compare_views.py``: at SS the largest
  change of any table value is 161 ps on a setup arc and 232 ps on a clock-to-output arc, both at
  the tables' largest slew and load). The chip must time the block with the new models. The
  models' area grows from 16,600.5 to 16,658.9 um2.
- ``test_mode`` opens the memory clock gates, so it must change only while ``clk_core`` is
  stopped (interface, 'Scan').

Release 1.2 made a put-with-signal whose flag address has any of bits 2:0 set a ``FLAG`` fault,
so every atomic request is 8-byte aligned (``atom_addr[2:0]`` is 0).

Views
-----

``make handoff`` gathers the views in ``build/flow/handoff``. It builds what the routed layout
still lacks, runs the rules check, the spare check, the abstract check and the timing-model
comparison with its planted-fault case, and stops at the first failure. The file ``files.tsv`` in
the folder lists every view with its size, SHA-256, contents and the step that made it. In run
``handoff`` the target took 10 min 57 s while the release run ran beside it, most of it in the
comparison. The rules check, the spare check and the abstract check passed every rule, and the
comparison found its planted fault (``axi_awid[3]``'s clock-to-output tables 5 ps early) 4.79 ps
optimistic.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``chandalar_rxe.odb``
     - routed database with fill, in the router's own format
     - final stage
   * - ``chandalar_rxe.def``
     - the same layout as DEF, which OpenROAD and the sign-off command read
     - final stage
   * - ``chandalar_rxe.v``
     - routed netlist without fill and tap cells
     - final stage
   * - ``chandalar_rxe.gds``
     - layout with the kit's cell layouts merged
     - GDS merge
   * - ``chandalar_rxe.lef``
     - abstract for the chip's router (see 'Routing over the block')
     - abstract script, checked against the DEF
   * - ``chandalar_rxe_slow.spef``, ``_typical``, ``_fast``
     - parasitics of each corner
     - one extraction session a corner
   * - ``chandalar_rxe_slow.lib``, ``_typical``, ``_fast``
     - timing model at SS, TT and FF
     - one session a corner, with only that corner's libraries and parasitics loaded
   * - ``spare_cells.tsv``
     - every spare cell, tie cells included: instance, master, group, lower-left corner in um,
       orientation and tie net
     - spare list, from the DEF
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes, as the flow and sign-off read them
     - source
   * - ``chandalar_rxe.sdc``
     - functional constraints as the router read them, with the port budgets resolved
     - final stage
   * - ``check_rules.log``, ``check_abstract.log``
     - manufacturability rules on the routed layout, and the abstract check
     - checks
   * - ``model_comparison.txt``, ``model_comparison_ports.tsv``
     - timing models against the routed design, by port group and by port
     - comparison

The kit's extraction rules hold one model, so every corner is extracted with it, as in sign-off.
The three SPEF files give every net the same total capacitance (149.54 pF in all, summed over
the nets' totals, with no net apart in run ``handoff``) and differ only in the last digit of a
few hundred resistances and capacitances. The GDS holds the memories as empty cells, because the
kit gives them as abstracts only. The constraint files source the sign-off command's port-budget
procedures (``at_mean_arrival``), so a chip that reads them needs those too.

The timing models are written from the functional constraints without ``set_driving_cell``. A
driver on the clock port would otherwise be counted into every arc. They carry no clock
uncertainty and no port delays, which the chip's constraints give, as the comparison below confirms.

Placement and pins
------------------

The block is placed unmirrored (orientation N), with its origin on a multiple of 0.064 um in both
axes, so that its M6 and M7 tracks fall on the chip's. A multiple of 0.32 um also keeps the M8
and M9 tracks in line. Every signal pin stands on the die edge. Pins on M6 and M7 are 0.07 um
deep and 0.032 um wide, and pins on M4 and M5 are 0.084 um deep and 0.024 um wide.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - pins
     - layers
     - order, from the south or the west
   * - west
     - 1,028: ``ing_data``, ``ing_first``, ``ing_last``, ``ing_valid``, ``ing_ready``
     - M4 and M6 in turn
     - ``ing_data[0]`` at y = 1.164 um to ``ing_data[1023]`` at 123.664 um, then ``ing_first``,
       ``ing_last``, ``ing_valid`` and ``ing_ready`` at 124.176 um
   * - east
     - 1,433: ``axi_``, ``atom_``, ``evt_``
     - M4 and M6 in turn
     - W channel from y = 1.116 um (each ``axi_wdata`` byte beside its ``axi_wstrb`` bit, then
       ``axi_wlast``, ``axi_wvalid``, ``axi_wready``), AW from 100.4 um, B from 108.2 um, the
       atomic channel from 109.2 um and the event channel from 121.0 um to 124.14 um
   * - north
     - 36: ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, ``clk_core`` on M7
     - every 0.192 um from x = 120.732 um: ``scan_in[k]`` and ``scan_out[k]`` side by side for
       chains 0 to 7, ``rst_core_n``, ``test_mode``, ``clk_core`` at 124.176 um, ``scan_en``,
       then chains 8 to 15 to 127.452 um

The exact shapes are in the abstract. No pin stands on a reserved track.

Routing over the block
----------------------

The chip may route across the block on M6 and M7 on the reserved tracks only. Counting the tracks
of each layer from the block's origin as 1, 2, 3 and so on, tracks 5, 10, 15 and every fifth
after them are reserved. They lie at 0.272 um plus a multiple of 0.32 um, horizontally on M6 (391
tracks) and vertically on M7 (776 tracks), and run across the whole block. The block's own
wires, vias and straps keep 0.048 um (half a wire width and one spacing) from the centre line of
each. The abstract script checks this on every M6 and M7 shape before it writes the abstract
(272,490 shapes in run ``handoff``). On an earlier layout it refused a copy with one wire
0.040 um beside a reserved track.

The abstract obstructs M1 to M8 over the whole block, except for an opening of 0.096 um around
each reserved track on M6 and M7. Its obstructions take the spacing rules of a minimum-width wire
(``DESIGNRULEWIDTH``), so that a minimum-width chip wire fits exactly on each opening. M9 carries
only the supply pins. The abstract check reads the abstract and the routed DEF and fails when a
reserved track is covered, when any other track of M1 to M7 is left open, when a pin is missing
or off its layer or edge, or when a supply pin is off M9. In run ``handoff`` it passed on the
abstract, with 2,497 signal pins, 24 supply straps and 1,167 reserved tracks open. On an
earlier abstract it failed, as it must, on a copy with a pin removed, ``VSS`` moved to M8, an M7
obstruction across two reserved tracks, the M3 obstruction removed and a narrower outline.

The abstract that the router itself writes obstructs every layer whole, so it is not handed off.

Abutment with the packet pipeline
---------------------------------

The packet pipeline abuts the west edge, with its pins on the same layers and at the same positions
as the block's, so that the ingress ports join without routing. The block registers every ingress
input in a strip at least 12 um wide along the west edge and drives ``ing_ready`` from a register.
The pipeline is given 400 ps outside the block, with a least delay of 20 ps for hold, and its
registers must be clocked at the mean arrival of the block's port registers (see 'Clock and port
timing').

The pipeline may leave gaps in ``ing_valid`` inside a fragment, but must keep the framing and
restart at a fragment boundary after reset.

Clock and port timing
---------------------

Every port budget is the delay outside the block, counted from the mean arrival of ``clk_core``
at the block's port registers. The chip clock must therefore reach the partner's registers at
that mean arrival, or the difference is taken from the budget.

.. list-table::
   :header-rows: 1

   * - ports
     - outside, max
     - outside, min
     - inside
   * - ``ing_*`` inputs and ``ing_ready``
     - 400 ps
     - 20 ps (inputs), 0 ps (output)
     - 479 ps
   * - ``axi_*``, ``atom_*``, ``evt_*``, ``rst_core_n``, ``scan_in``, ``scan_out``
     - 500 ps
     - 20 ps (inputs), 0 ps (outputs)
     - 379 ps

The inside figure is the period of 909 ps less the outside delay and the 30 ps setup
uncertainty. OCV between the reference register and the capturing one, and the capturing
register's setup time, come out of it too (see the specification, 'Derived sizes and margins'). The block
was closed with every input driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF
(``ing_ready`` with 2 fF). The timing models carry no driver, so the chip times the ports with
its own drivers and loads. In the ``shift`` mode every port has 2,000 ps outside against the
10 ns scan clock.

.. list-table:: Clock insertion from the ``clk_core`` pin (own clock check and the timing models of run ``handoff``, routed parasitics)
   :header-rows: 1

   * - corner
     - mean at the registers
     - registers, earliest to latest
     - port registers, furthest from the mean
     - model, earliest to latest clock pin
   * - SS
     - 260.4 ps
     - 246.4 to 275.6 ps
     - 15.3 ps
     - 217.5 to 288.6 ps
   * - TT
     - 198.2 ps
     - 188.0 to 208.3 ps
     - 9.0 ps
     - 168.3 to 219.4 ps
   * - FF
     - 163.4 ps
     - 150.6 to 174.2 ps
     - 8.8 ps
     - 135.5 to 183.8 ps

The register figures are those of the clock check, which takes each register's arrival midway
between its early and late arrival, as the port budgets do. The model figures are the models'
``min_clock_tree_path`` and ``max_clock_tree_path`` on the rising edge at zero slew, with the 5%
OCV applied. The registers include the 116 spare flops on their leaf nets. Each memory
clock pin is driven by its own clock gate near the pin and is clocked at the registers' mean. Its
late arrival at SS is 272.8 to 288.5 ps against the registers' 282.9 ps, and its early arrival at
FF 143.2 to 152.8 ps against their 149.9 ps (own check, ``make memory-paths``, estimates). The
gates of a memory with a read and a write clock share their delay cells, and the clock check
holds the write clock to between 2 ps before and 10 ps after the read clock at every corner.

The budgets are 300 ps of insertion at SS, and 50 ps of skew and 30 ps of port-register spread
at every corner. At SS, sign-off in run ``full`` read 262.0 ps of insertion and 26.7 ps of
skew.

Timing models
-------------

The models' delay arcs (clock to output and the clock tree paths) leave out the block's 5% OCV.
The chip's constraints must put it back on the block's instance with ``set_timing_derate``
``-cell_delay``, as the block's own constraints do for its cells. The setup and hold arcs
already hold it. Each model was compared in run ``handoff`` with OpenSTA on the routed
DEF, that corner's libraries and SPEF, and the same constraints, every input and output at a
delay of 0 against ``clk_core`` and the clock pin at zero slew. Each output pin of a model
carries the block's own wire and pins behind the port as its capacitance, and the timer adds that
to the net that the pin drives, so the model's output tables are read at the port's constraint
load plus that capacitance, as the chip's timer reads them. The table gives the worst figure of each port group, with the model's delay
arcs derated by 1.05 (late) and 0.95 (early), and the largest difference of any one port, model
less design.

.. list-table:: Models against the routed design (run ``handoff``)
   :header-rows: 1

   * - corner
     - arc
     - ports
     - model (ps)
     - design (ps)
     - largest difference (ps)
   * - SS
     - setup, west inputs
     - 1,027
     - 162.4
     - 160.1
     - +11.3 (``ing_data[97]``)
   * - SS
     - hold, west inputs
     - 1,027
     - 202.9
     - 202.9
     - +6.2 (``ing_valid``)
   * - SS
     - setup, east inputs
     - 13
     - 50.0
     - 46.4
     - +6.7 (``atom_ready``)
   * - SS
     - hold, east inputs
     - 13
     - 217.2
     - 217.0
     - +7.9 (``axi_awready``)
   * - SS
     - setup, north inputs
     - 17
     - 8.0
     - 8.0
     - +0.1 (``scan_in[0]``)
   * - SS
     - hold, north inputs
     - 17
     - 203.8
     - 203.7
     - +0.1 (``rst_core_n``)
   * - SS
     - output late, west outputs
     - 1
     - 478.8
     - 478.3
     - +0.5 (``ing_ready``)
   * - SS
     - output early, west outputs
     - 1
     - 406.0
     - 406.1
     - 0.0 (``ing_ready``)
   * - SS
     - output late, east outputs
     - 1,378
     - 557.0
     - 556.4
     - +0.9 (``evt_psn[11]``)
   * - SS
     - output early, east outputs
     - 1,378
     - 316.9
     - 317.0
     - -0.5 (``axi_awaddr[13]``)
   * - SS
     - output late, north outputs
     - 16
     - 504.9
     - 504.7
     - +0.8 (``scan_out[8]``)
   * - SS
     - output early, north outputs
     - 16
     - 324.1
     - 324.3
     - -0.4 (``scan_out[1]``)
   * - SS
     - insertion late, clock pin
     - 1
     - 288.6
     - 288.5
     - +0.1 (``clk_core``)
   * - SS
     - insertion early, clock pin
     - 1
     - 217.5
     - 217.4
     - 0.0 (``clk_core``)
   * - TT
     - setup, west inputs
     - 1,027
     - 108.1
     - 104.6
     - +7.9 (``ing_data[96]``)
   * - TT
     - hold, west inputs
     - 1,027
     - 158.0
     - 158.1
     - +3.3 (``ing_valid``)
   * - TT
     - setup, east inputs
     - 13
     - 38.6
     - 35.2
     - +5.0 (``atom_ready``)
   * - TT
     - hold, east inputs
     - 13
     - 162.8
     - 162.7
     - +6.5 (``axi_awready``)
   * - TT
     - setup, north inputs
     - 17
     - -4.2
     - -4.2
     - +0.1 (``scan_in[1]``)
   * - TT
     - hold, north inputs
     - 17
     - 160.7
     - 160.7
     - +0.1 (``scan_in[8]``)
   * - TT
     - output late, west outputs
     - 1
     - 351.4
     - 351.3
     - +0.1 (``ing_ready``)
   * - TT
     - output early, west outputs
     - 1
     - 303.3
     - 303.3
     - 0.0 (``ing_ready``)
   * - TT
     - output late, east outputs
     - 1,378
     - 406.9
     - 406.9
     - +0.5 (``evt_conn[2]``)
   * - TT
     - output early, east outputs
     - 1,378
     - 237.7
     - 237.8
     - -0.4 (``axi_awlen[3]``)
   * - TT
     - output late, north outputs
     - 16
     - 371.5
     - 371.4
     - +0.4 (``scan_out[14]``)
   * - TT
     - output early, north outputs
     - 16
     - 238.1
     - 238.0
     - -0.2 (``scan_out[2]``)
   * - TT
     - insertion late, clock pin
     - 1
     - 219.4
     - 219.4
     - 0.0 (``clk_core``)
   * - TT
     - insertion early, clock pin
     - 1
     - 168.3
     - 168.3
     - +0.1 (``clk_core``)
   * - FF
     - setup, west inputs
     - 1,027
     - 79.0
     - 76.1
     - +6.5 (``ing_data[96]``)
   * - FF
     - hold, west inputs
     - 1,027
     - 136.0
     - 136.0
     - +1.0 (``ing_valid``)
   * - FF
     - setup, east inputs
     - 13
     - 34.3
     - 31.2
     - +3.7 (``atom_ready``)
   * - FF
     - hold, east inputs
     - 13
     - 134.9
     - 134.9
     - +3.2 (``axi_awready``)
   * - FF
     - setup, north inputs
     - 17
     - -8.4
     - -8.3
     - -0.1 (``scan_in[6]``)
   * - FF
     - hold, north inputs
     - 17
     - 136.7
     - 136.7
     - +0.1 (``scan_in[6]``)
   * - FF
     - output late, west outputs
     - 1
     - 281.6
     - 281.3
     - +0.3 (``ing_ready``)
   * - FF
     - output early, west outputs
     - 1
     - 242.0
     - 242.2
     - -0.2 (``ing_ready``)
   * - FF
     - output late, east outputs
     - 1,378
     - 324.7
     - 324.5
     - +0.6 (``evt_code[0]``)
   * - FF
     - output early, east outputs
     - 1,378
     - 192.4
     - 192.5
     - -0.3 (``axi_awlen[3]``)
   * - FF
     - output late, north outputs
     - 16
     - 297.6
     - 297.4
     - +0.4 (``scan_out[5]``)
   * - FF
     - output early, north outputs
     - 16
     - 188.3
     - 188.3
     - -0.2 (``scan_out[10]``)
   * - FF
     - insertion late, clock pin
     - 1
     - 183.8
     - 183.8
     - 0.0 (``clk_core``)
   * - FF
     - insertion early, clock pin
     - 1
     - 135.5
     - 135.5
     - 0.0 (``clk_core``)

Every port that has an arc in a model has the same path in the design, and the other way round.
The 42 constant outputs (the fixed AXI attributes, the upper address bits and the unused opcode
bits) have neither. ``axi_bresp[0]`` has both since release 1.6. No arc of any model is
optimistic by more than 0.20 ps (late output of ``scan_out[2]``, TT), and the comparison fails
above 1 ps. The setup and hold arcs are up to 11.3 ps pessimistic on single ports, and the late
output arcs up to 0.9 ps. A timer that leaves an output pin's capacitance out of the net reads
the outputs early by as much as that capacitance's delay, which release 1.1's notes gave as
7.5 ps before the comparison was corrected.

Power
-----

``VDD`` and ``VSS`` are pins on M9, twelve straps each, 1.6 um wide and 123.1 um long, every
20.48 um, from y = 1.071 um to 124.209 um. ``VDD`` straps start at x = 8.0 um and ``VSS`` straps
at x = 5.4 um. Run ``full`` fed each rail over all twelve of its straps, so the chip's grid must
join every strap. M8 is obstructed over the whole block, where it carries the block's own straps.

At the ``workload`` bench run at 1.1 GHz the block draws 77.8 mW, 34.0 mW of it in the memories
(run ``full``, an estimate). The static IR drop inside the block, with the supply held at its M9
pins, is 1.91% (13.4 mV) on the worst rail (``VSS``) and 1.41% on ``VDD``, against the block's
limit of 3% a rail (run ``full``, an estimate). The chip's own drop to the pins comes on top of
it. Both figures count 3 mW in each memory. A memory's clock pin draws power only in the cycles that
access it, so the block's power follows its traffic more closely than release 1.2's did.

Reset
-----

``rst_core_n`` is synchronous to ``clk_core``, active low, and must be held low for at least 16
cycles. The host bridge's AXI write port and atomic port must be reset with the block, because a
burst or response that outlived the reset would be joined to new traffic under a reused ID, and
an atomic taken half-way would be applied twice or lost.

After release a sweep of 256 cycles clears the valid bits of every table. Through reset and the
sweep, ``ing_ready`` and ``axi_bready`` are held low and every valid output is low. Both readies
rise at edge 260 after release when ``test_mode`` is low throughout, and the sweep stands still
while ``test_mode`` is high. A fragment may be offered at any time and is accepted at the first
edge at which ``ing_ready`` is high. Events that the packet pipeline has not taken are discarded
by a reset.

Scan
----

Every register is a scan flop on one of sixteen chains, from ``scan_in[k]`` to ``scan_out[k]``.
Each flop passes its inverted output along the chain. The 116 spare flops are on no chain until an
ECO uses one, and an ECO that does stitches it into a chain, which changes that chain's length and
its inversion.

.. list-table:: Chains (own scan check, routed netlist)
   :header-rows: 1

   * - chains
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 5, 10
     - 1,052
     - true
   * - 1 to 4, 6 to 9, 11 to 15
     - 1,053
     - inverted

Both modes hold ``test_mode`` and ``scan_en`` by case analysis, so no path from them is timed.
They must change only while ``clk_core`` is stopped, in this order:

#. With the clock stopped, raise ``test_mode``. It holds every memory's chip enable low, so that
   shifting never writes a memory, and opens the memories' clock gates.
#. Raise ``scan_en``, which selects the scan path of every flop and opens every clock gate.
#. Run the shift clock on ``clk_core`` with a period of 10 ns or more.
#. Stop the clock, lower ``scan_en`` and then ``test_mode``.
#. Reset the block with ``test_mode`` low, so that the sweep runs, before functional use.

Functional outputs toggle during shift and carry no meaning.

The sender's window
-------------------

The packet pipeline must offer a put of PSN ``p`` on connection ``c`` only while
``(p - h) mod 2^24 < WINDOW_BITS``, where ``h`` is the head of ``c`` last reported in a ``HEAD``
event, 0 after reset, or the PSN of the last ``CFG_OPEN`` of ``c``. A ``HEAD`` event of ``c``
transferred after the beat of an open of ``c`` while ``ing_ready`` has stayed low since that beat
carries a head from before the open and does not count as reported: the pipeline keeps the open's
PSN as ``h``. The block keeps ``ing_ready`` low after an open's beat until no such event is left,
so every ``HEAD`` event of ``c`` that follows reports a head after the open. The block is built with
``WINDOW_BITS`` at 64. A resend behind the head is always allowed. A put beyond the window is
written, and its response is a ``WINDOW`` fault that puts the connection in the error state.

Estimates
---------

The kit gives the SRAM macros a typical timing view only, which every corner reads, with twice
the cells' derate. Every figure that rests on them is an estimate: the timing of paths into and
out of the memories, the clock arrival at the memory clock pins, the power at the workload and
the IR drop. The port budgets, the timing models' port arcs and the
register insertion delays do not rest on them, because every port is registered in cells and no
port path reaches a memory.
