RTL freeze
==========

The RTL is frozen at commit d108878, the last change under rtl/ (the scheduler's notification select). Every
later change needs a reason from a report, a review or a failing test.

At freeze, synthesis gives 86,552 standard cells and 38 macros, with 21,920 registers, 32 clock gates and
``LANES`` = 32 (93.1% RVT, 6.9% LVT, no SLVT). The bench passes all twelve runs, random seeds 1 to 200 pass,
and the sign-off command's mutants and coverage checks pass (the coverage check's own figures are in its report,
build/signoff/function/).

The outline that 62% gives on this netlist is fixed in flow/config.tcl (``frozen_outline``), and the
specification, section Outline, derives it:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, every flop at its scan twin's area
     - 14,362.5 um2
   * - spares (2%)
     - 287.3 um2
   * - macros (38)
     - 29,418.4 um2
   * - sum at 62%
     - 71,081.3 um2
   * - die and core (aspect 1.8, on the row and track grids)
     - 357.696 x 198.720 um, 71,081.3 um2

The floorplan stage still derives the outline from the netlist and prints it beside the frozen one.
