First synthesis and the window size
===================================

The full RTL at commit 70a070a was synthesized at the slow corner (LVT and SLVT libraries, the
macros' typical views) with registers kept by name, once for each accepted window size.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_BITS``
     - window macros
     - cells
     - registers
     - area (um2, with macros)
     - estimated slack at 1,000 ps
   * - 32
     - 1
     - 56,669
     - 15,991
     - 13,711
     - +1 ps
   * - 64
     - 2
     - 57,393
     - 16,092
     - 14,081
     - +4 ps
   * - 128
     - 4
     - 58,888
     - 16,290
     - 14,820
     - +2 ps

The window size moves the count by less than 4%, because the window lives in the register-file
macros and only the scoreboard's update logic scales with it. Every setting is above the planned
size (about 44,000 cells after synthesis and 50,000 placed). 32 bits would come nearest, by 724
cells (1.3%), but it leaves one window macro and nine macros in all, against the ten macros and
the three 128x64 window and head register files that the requirements list. ``WINDOW_BITS``
therefore stays at 64, and the planned size is corrected to the measured one: about 57,400 cells
after synthesis and about 63,000 placed (taps and fill not counted).

The datapath groups account for the difference. The payload rotator and pipeline are close to the
plan (19,000 cells against 20,000), while the ingress (5,800 against 3,500), the write issue
(11,300 against 7,500) and the signal unit (10,400 against 4,500) are larger: the skid and
decode registers of the ingress, the W skid and AW queue, and the overflow queue's payload flops
and the 256-entry valid and due vectors with their selects.
