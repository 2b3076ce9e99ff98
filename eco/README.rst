Release 1.2 ECO: misaligned signal flags
========================================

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
----------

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
-------------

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
--------

At that commit, ``signoff/chandalar_rxe_eco.toml`` included the same limits and named the patched copies, the
patched RTL's own synthesis as the synthesised netlist, and release 1.1's routed DEF as the start
of its ``[frozen]`` check, which kept the ports, pins, pin order, outline, clock tree and
placement. Its goals bounded the ECO's size to the estimate above. Sign-off's equivalence check
proved the ECO's routed netlist equal to that synthesis register by register, and its RTL check
compared it with the patched RTL, so a wrong object found by query, a wrong polarity or a reused
net fails there. ``make signoff`` signed off release 1.1 and release 1.2 one after the other and repeated
the project's own checks on the ECO database.
