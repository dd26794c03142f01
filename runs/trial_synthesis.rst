=========================================
Trial synthesis: cell count and ``PIPES``
=========================================

The full RTL was synthesized at the slow corner with the project's synthesis
script (``make count-pipes``, commit 7bb14eb's RTL), once with ``PIPES`` = 2 and
once with ``PIPES`` = 4. Registers are kept as written, so the counts include
every register of the RTL.

.. list-table::
   :header-rows: 1

   * - ``PIPES``
     - cells
     - registers
     - area with macros (um2)
     - area without macros (um2)
   * - 2
     - 55,533
     - 14,182
     - 13,157.7
     - 8,525.4
   * - 4
     - 79,970
     - 17,981
     - 16,491.5
     - 11,859.2

The requirements plan about 80,000 cells. ``PIPES`` = 4 lies 30 cells from it
and ``PIPES`` = 2 about 24,500 below, so ``PIPES`` stays at 4, and a fully
active instruction keeps its eight-cycle issue. The planned size needs no
correction.

The count differs from the plan's cell table in two places. Each FMA came to
about 5,400 cells instead of 10,000, and the memory queue and load-return
buffer to about 18,500 instead of 7,000, because the queue grew from 12 to 16
entries of 291 bits and every entry bit carries its write-enable select. The
flops number about 17,000 instead of 11,000, which is why the outline was
derived with flops counted at scan size (specification, Floorplan).

The specification's limits give a planned size of 160,000 cells, twice the
requirements' figure. The size check therefore allows up to 240,000
synthesized cells where the requirements' estimate would allow 120,000. The
design is held to the requirements' figure here, and the limit stands as a
pending item.
