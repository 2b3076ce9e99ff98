Metal-only ECOs
===============

The files of this folder are outside the build and CI. They ran at commit 44c72fc, where
``rtl/`` and ``tb/`` were release 1.5's, ``eco.mk`` was included by the Makefile and the ECO's
sign-off configuration was ``signoff/chandalar_rxe_eco.toml`` (now ``eco/chandalar_rxe_eco.toml``):
a clean clone of that commit builds release 1.6 with ``make signoff``. From release 1.7, a
base-layer spin, ``rtl/`` and ``tb/`` hold release 1.6's change, ``design_json.py`` serves the
bench on release 1.6's RTL as ``tests/repairs/design_json.py``, and the text below describes the
tree of commit 44c72fc.

Release 1.5's base layers are taken as taped out. From release 1.6 on, a functional change may
alter only the metal and via layers, and is built from the spare cells that release 1.5 placed
(the specification's 'Spare cells'). ``rtl/``, ``tb/`` and the flow's stage scripts stay as
release 1.5 left them, so that make still rebuilds release 1.5's database from them. The change
is held as patches that make applies to copies under ``build/eco``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - the RTL change
   * - ``bench.patch``
     - the testbench and reference model of the release
   * - ``spares_used.tsv``
     - the spare cells that the change uses, with their use
   * - ``functional_eco.tcl``
     - the ECO stage, on release 1.5's routed database
   * - ``design_json.py``
     - writes the design description of a patched copy
   * - ``eco.mk``
     - the copies, the patched RTL's synthesis, the ECO stage, its checks and its final views

The ECO rule is the same for every such change. The stage finds the registers and the spares by
query, takes the spares' inputs off their tie nets, connects them, and routes the touched nets
incrementally. No instance is added, removed, moved, resized or given another master, fill
included. A hold or drive fix, where one is needed, is a spare too (a group's ``HB3xp67`` or
``BUFx2``). The stage stops on an open or a short, on a change to any other net's wires, on an
instance that moved, changed or was connected anew outside the change, and on slack below the
flow's margins. Sign-off of the ECO keeps the base layers, the clock tree, the pins, their order,
the outline and the ports against release 1.5's routed layout, and bounds the change to the
plan's estimate.

Release 1.6 ECO: EXOKAY is an AXI fault
---------------------------------------

The block issues normal, non-exclusive writes only and drives no lock signal, and the interface
tells the host bridge so. In AXI4 an EXOKAY response answers an exclusive access alone, so an
EXOKAY to one of the block's writes means that the bridge has taken the write for another kind,
and the block cannot take the data as written. Release 1.5 read ``axi_bresp[1]`` alone and took
EXOKAY as success. From release 1.6 every response other than OKAY is an ``AXI`` fault of the
connection, with the outcome that SLVERR and DECERR have: one ``AXI`` event, the connection in the
error state, its pending signals discarded, and the rules of the specification's 'Faults' for the
fragments in flight. The specification's 'Completion' and 'Faults' and the interface's
'Responses' carry the rule. 'Faults' gives what it does to an EXOKAY on each piece of a split put,
on the response that would release a signal, in the error state, and in the cycles round a
``CFG_OPEN`` and another scoreboard fault of the same connection.

RTL change
~~~~~~~~~~

The B register at the east edge of ``rxe_scoreboard`` takes the response's error bit as
``b1_error``. The change makes that bit the OR of both response bits, so EXOKAY (01) sets it as
SLVERR (10) and DECERR (11) do. Everything behind ``b1_error`` is unchanged, which is why an
EXOKAY takes every path of a SLVERR. No register, port or state is added. The unread-input
allowance for ``axi_bresp[0]`` leaves the sign-off configuration with it.

ECO plan
~~~~~~~~

In release 1.5's routed layout the register ``u_completion.u_scoreboard.b1_error`` (``SDFHx1``)
stands near the middle of the die, at (125.6, 109.6) um. ``axi_bresp[1]`` reaches it from its pin
on the east edge through its port buffer ``input18140`` (``BUFx2``, SLVT, beside the pin), the net
``net18140`` of about 47 um to ``load_slew21212`` (``BUFx2`` at x = 200.1 um), and about 75 um
more to D. ``axi_bresp[0]`` has a pin at (248.25, 108.88) um, 68 nm below ``axi_bresp[1]``, and
no load.

The new term joins this path at the port buffer's output, beside the pins, not at the register.
There ``axi_bresp[0]`` needs a wire of a few microns and the long wire to the register is reused.
At the register it would need a new wire of about 120 um across the die, with buffers of its own.

.. list-table:: The change
   :header-rows: 1

   * - item
     - plan
   * - register that takes the term
     - ``u_completion.u_scoreboard.b1_error``, in the fan-in of its D, which stays on its net
   * - spare group
     - ``spare_52``, the complete group nearest the pin of ``axi_bresp[0]``: its centre is
       14.3 um from the pin, against 18 um for the next (``spare_57``, north of the pins)
   * - ``spare_52_buf_0`` (``BUFx2``)
     - the pin's port cell, as every other input has one. The pin then loads one buffer's input,
       like its neighbours, and the input's own net ends at a port buffer as the flow's hold
       repair expects
   * - ``spare_52_or2_0`` (``OR2x2``)
     - the OR of both bits, driving ``load_slew21212`` in place of the port buffer of
       ``axi_bresp[1]``
   * - cut from tie nets
     - ``spare_52_or2_0`` A and B from ``spare_52_tie_1``, ``spare_52_buf_0`` A from
       ``spare_52_tie_2``
   * - new wires
     - ``axi_bresp[0]``, pin to ``spare_52_buf_0`` (about 14 um), ``eco_bresp_exokay`` to
       ``spare_52_or2_0`` B inside the group, ``net18140`` from ``input18140`` to
       ``spare_52_or2_0`` A (about 12 um), and ``eco_bresp_error`` to ``load_slew21212`` (about
       50 um, in place of the old run of ``net18140``)
   * - size
     - no instance added, removed, moved or resized, two spares used, six nets routed again (the
       four above and the two tie nets), on M2 to M7 and their vias at most
   * - slack at the start (release 1.5)
     - ``axi_bresp[1]`` to D: 171.4 ps of setup at SS and 16.5 ps of hold at FF in the flow's
       timing of the routed database (the input's least delay that of the shift mode)
   * - slack needed
     - the flow's ECO margins, 5 ps of setup and 4 ps of hold, on every path through the two
       spares, and no other path below the start's worst slack

The OR and the buffer add about 30 ps to the path at SS, against 171 ps of slack, and add to its
hold slack, so neither a hold cell nor a larger drive is needed. ``b1_error`` is a scan flop on
one of the 16 chains, and the change leaves its ``SI``, ``SE`` and clock as they are, so its chain
shifts as before. The wire from the pin to the group runs through the east pin field, whose pins
stand on M4 and M6. The router keeps off the reserved M6 and M7 tracks as it does for every
other signal net.

Timing models and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_bresp[0]`` gains a setup and a hold arc to ``clk_core`` in the three timing models, and its
pin capacitance becomes that of a ``BUFx2`` input and its wire, where release 1.5 gave the bare pin.
The abstract's pin shape is unchanged, and the abstract carries no antenna figures, since the
kit has no antenna rules, so the abstract stays release 1.5's file. doc/integration.rst ('Changes
in release 1.6') gives the figures.

Spares after the ECO
~~~~~~~~~~~~~~~~~~~~

``spares_used.tsv`` lists the two spares. The stage stops when the spares that it finds differ
from the list. The spare check, run on the ECO's database with the list, takes the listed spares
as used (off their tie nets, outputs loaded) and holds every other spare to release 1.5's rules.
A group with a used spare is no longer complete, so the reach of every register is measured to
the other groups, and any register left beyond 25 um is listed. It also reports the spares left
by master. ``make eco-spare-check-fails`` drops the ``OR2x2`` from a copy of the list and adds a
free spare to it, and the check must fail under ties, outputs and used. The hand-off's spare list
marks the used spares.

Bench
~~~~~

``bench.patch`` adds the reference model's rule, EXOKAY at a low rate in the random runs, and
directed cases in the ``faults`` run for each case of the specification's 'Faults' and each review
row that the bench can reach. doc/verification.rst lists them. On the frozen RTL the patched bench
fails, which ``make eco-bench-frozen`` requires. CI runs the patched bench on the patched RTL and
on the frozen one beside the locked bench.

Building
~~~~~~~~

``make signoff`` rebuilds release 1.5, runs the project's own checks on both databases and signs
off ``signoff/chandalar_rxe.toml`` and ``signoff/chandalar_rxe_eco.toml``. ``make handoff`` writes
release 1.6's views from the ECO's database, and ``make handoff-1.5`` release 1.5's. The ECO's
configuration names the patched copies and the patched RTL's own synthesis, and its ``[frozen]``
table starts from release 1.5's routed DEF. Its goals bound the change to the estimate above.
runs/21 holds the release's figures.

Release 1.2 ECO: misaligned signal flags
----------------------------------------

Release 1.2 is release 1.1 with one functional change, made as an ECO. A put-with-signal whose
flag address has any of bits 2:0 set is a flag fault, handled exactly like a flag out of bounds or
a flag page miss: one ``FLAG`` event, the signal is discarded, and the write goes on. Release 1.1
translated the flag by a lookup of its first byte alone, so a flag at page offset 0xFFFC was
armed and later released as an atomic request whose last four bytes lie in the next physical
page, which no lookup allowed. The specification's sections 'Translation' and 'Faults' and the
interface's 'Atomic requests' and 'Faults' carry the rule.

From release 1.3 on, ``rtl/`` and ``tb/`` carry the change, and the ECO's patches, stage,
make include and sign-off configuration have left the tree, since release 1.3 is a new
implementation. This file is their last record. Release 1.2 still builds from its commit,
6a1819f: in a clone checked out at that commit, ``make signoff`` rebuilds release 1.1, applies
the patches to copies under ``build/eco``, runs the ECO stage and signs off both releases, and
``make handoff`` writes release 1.2's views. runs/17 holds its figures.

At that commit the change was held as patches that make applied to copies:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``
     - the RTL change, in ``rxe_translate``
   * - ``bench.patch``
     - the testbench and reference model of release 1.2
   * - ``design_json.py``
     - wrote the design description of a patched copy
   * - ``eco.mk``
     - the copies, the patched RTL's synthesis, the ECO stage and its final views

RTL change
~~~~~~~~~~

Translation compares the flag's 8 bytes with the key's bounds at T2 and registers the result as
``t3_flag_ok`` in every pass of a fragment. ``t2_flag`` is loaded only with the key lookup, the
fragment's first pass, and holds through its page-crossing and flag lookups, so every pass gives
the same result. A decision in the first pass reads ``t3_flag_ok``, and a late decision reads
``s0_flag_ok``, which keeps the first pass's result. The change adds one term to that result:
bits 2:0 of ``t2_flag`` must be zero. A misaligned flag then takes every path that an
out-of-bounds flag takes, whether it lies in the payload's first page, in its second page or in
another page. The decision in ``rxe_write_issue`` is unchanged: a key or page fault of the
payload comes first, and a flag fault arms nothing, so it never meets the overflow queue. No
register, port or state is added.

The bench patch adds the reference model's term, misaligned flags at a low rate in the random
runs, and directed cases in the ``faults`` run: the flag at page offset 0xFFFC, each of bits 2:0
set alone, in the payload's first page and in a page of its own lookup, aligned controls beside
them, and the edges that the review of the change named (doc/design_review.rst, release 1.2
review). On the frozen RTL the directed case and all three random runs fail.

Layout change
~~~~~~~~~~~~~

The ECO stage (``flow/functional_eco.tcl`` at that commit) read the routed release 1.1 database and finds its
objects by query: the register ``t3_flag_ok`` and the three registers ``t2_flag[2:0]``, each of
which must match exactly one instance with a connected ``QN``. The flops have only inverted
outputs, so the aligned term is the AND of the three ``QN`` pins, and the new data input of
``t3_flag_ok`` is the AND of that term and the old one. In release 1.1 the path into
``t3_flag_ok`` has 198.3 ps of setup slack at SS, from the key table's read through the flag's
compares, and the paths from ``t2_flag`` have at least 113.3 ps of hold slack at FF, so the two
gates need no resizing and no hold cells.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - cells added
     - 2 (a three-input and a two-input AND)
   * - cells removed, resized or moved
     - 0 (the fill cells under the new cells are taken out, which the frozen check does not count as
       cells)
   * - nets rerouted
     - 6 (two new nets, the old data net of ``t3_flag_ok`` and the three ``QN`` nets that gain a
       load)

Each new cell replaces whole fill cells within 20 um of its place, in a run of fill that keeps
a free site at each end and where no signal wire on M1 or M2 lies within 0.1 um. The touched
nets keep their wires: the incremental global route takes off the parts that no longer serve,
and detailed routing goes on from the rest. When their wires were destroyed instead, the nets
were routed anew in full and the router moved a neighbour's wires to clear a via. The stage
stops if a start cell has moved, changed or gone (fill under the new cells aside), if any other
net's wires differ from the start, if the wiring has an open, if the new paths miss the flow's
margins, or if the worst slack falls below the start's. The release's final stage then writes
the DEF, netlist, parasitics, timing models and GDS of the result.

Sign-off
~~~~~~~~

At that commit, ``signoff/chandalar_rxe_eco.toml`` included the same limits and named the patched copies, the
patched RTL's own synthesis as the synthesised netlist, and release 1.1's routed DEF as the start
of its ``[frozen]`` check, which kept the ports, pins, pin order, outline, clock tree and
placement. Its goals bounded the ECO's size to the estimate above. Sign-off's equivalence check
proved the ECO's routed netlist equal to that synthesis register by register, and its RTL check
compared it with the patched RTL, so a wrong object found by query, a wrong polarity or a reused
net fails there. ``make signoff`` signed off release 1.1 and release 1.2 one after the other and repeated
the project's own checks on the ECO database.
