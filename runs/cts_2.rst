cts_2: the SRAM clock lead built by the tree builder
====================================================

The grid with M7 and M8 straps at 10 um (runs/ir_1.rst) moved the placement, and the SRAM taps of cts_1 no longer
gave the 80 ps at SS and 40 ps at FF that the SRAM clock pins must lead the registers within 30 um of them. Those
taps were chosen one SRAM at a time on the finished register tree, and every buffer hung on a tree net slows that
net for the SRAMs tapped on it before. This record covers three ways of giving the lead on that grid, all from the
same netlist (build/s3_synth) at 8 threads.

Trials
------

s17 kept the taps and measured every lead again once all buffers hung on the tree, moving an SRAM that fell short
to another net within reach. The least lead after the tree's repairs was 66.9 ps at SS and 43.4 ps at FF, and
setup at SS ended at -26.8 ps after routing.

s18 let the tree builder keep the SRAM clock pins on ``core_clk``. It gives each SRAM a leaf buffer of its own and
balances it with the registers around it (a probe on the s17 placement read leads of -9.3 to +8.2 ps at SS and
-15.2 to +3.7 ps at FF). The stage then fed each SRAM's leaf buffer from its own branch one level further up at a
time until the lead met both offsets with 15 ps to spare. The leads came out at 103.0 ps and 53.5 ps, but most
SRAMs climbed four to six levels, and the long stubs on the upper nets skewed the registers below them:

.. code-block:: text

   register_latency_slow min 391.3 mean 413.6 max 467.2 skew 75.9
   port_registers_slow 1707 mean 408.9 spread 49.8 limit 41.7

The port registers then missed their limit of 5% of the period around their mean arrival.

s19 asks the builder for the lead. A latency of -120 ps is set on the 38 SRAM clock pins before the tree is built,
and the builder, with the option named in tools/README.rst, builds that latency into the tree as skew and then
removes it, so that the pins are timed with the tree's real arrival. Probes on the s17 placement at -110 and -140 ps
showed how the lead scales:

.. list-table::
   :header-rows: 1

   * - latency asked at the SRAM pins
     - lead at SS (ps)
     - lead at FF (ps)
   * - none
     - -9.3 to 8.2
     - -15.2 to 3.7
   * - -110 ps
     - 98.3 to 109.6
     - 51.8 to 65.1
   * - -140 ps
     - 125.5 to 143.7
     - 66.6 to 84.4

The fast corner gets about 0.55 of the slow corner's lead, so 120 ps at SS leaves the 40 ps at FF about 15 ps of
margin for repair and routing, and no SRAM sits far over the 80 ps at SS that its input paths pay for in setup.

Results
-------

Figures after the clock-tree stage's repairs (least SRAM lead, register skew and port register spread) and from the
flow's final report after routing. s20 is s19 with the soft blockages of runs/ir_2.rst at the cut ends of the M7
straps.

.. list-table::
   :header-rows: 1

   * - figure
     - s17
     - s18
     - s19
     - s20
   * - least SRAM lead, SS / FF (ps)
     - 66.9 / 43.4
     - 103.0 / 53.5
     - 107.9 / 57.7
     - 108.9 / 59.0
   * - register skew, SS / FF (ps)
     - 44.9 / 41.6
     - 75.9 / 74.5
     - 16.6 / 21.1
     - 13.8 / 20.8
   * - port register spread, SS / FF (ps, limit 41.7)
     - 27.9 / 20.8
     - 49.8 / 47.1
     - 7.4 / 8.9
     - 5.6 / 11.3
   * - setup WNS at SS after the tree (ps)
     - -94.3
     - -59.5
     - -3.2
     - -53.2
   * - setup WNS at SS after routing (ps)
     - -26.8
     - +44.3
     - +33.8
     - +22.8
   * - hold WNS at FF after routing (ps)
     - +8.5
     - +9.1
     - +9.2
     - +9.5
   * - clock-tree stage (s)
     - 955
     - 118
     - 123
     - 81

s19's way is kept. On s23, the layout that is kept (runs/route_6.rst), the stage gave a least lead of 107.7 ps at SS
and 56.5 ps at FF, a register skew of 15.7 ps and 25.4 ps, and a port register spread of 6.6 ps and 10.4 ps. The stage needs no tap search any more, so it takes two minutes where s17's took sixteen. On s23
the least hold slack at an SRAM input pin at FF is 49.1 ps (u_bank_17.u_ram/addr_in[7], flow report
final_sram_hold.rpt), with all 3,568 SRAM input pins listed.

Not checked here: the leads and skew with extracted parasitics, which the own clock check (``make signoff-scripts``)
and the sign-off clocks check give on the routed layout (runs/signoff_4.rst).
