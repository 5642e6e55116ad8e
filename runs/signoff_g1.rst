signoff_g1: the grade's whole run on layout g3
==============================================

``make signoff-5600`` ran in a clean checkout of commit 4d82f5c on 2026-12-26, with an empty HOME and build/
linked to an empty folder. It rebuilt the grade's synthesis and layout g3 (final.def equal to the working build's,
sha256 compared), then ran ``signoff run signoff/wbh_5600.toml -j 6 --record``:

.. code-block:: text

   build/g5600/signoff/wbh_5600: started 2026-12-26 11:20:35, 8473 s (141 min), exit 1
   FAIL  electrical   11 of 13 items passed, 2257 s
           fail slew/func/SS: 12 pins over; worst rebuffer14911/A 0.3307 ns (at most 0.32), rebuffer17896/A 0.3307 ns (at most 0.32)
           fail slew/shift/SS: 12 pins over; worst rebuffer14911/A 0.3307 ns (at most 0.32), rebuffer17896/A 0.3307 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2278 s
   PASS  ir           2 of 2 items passed, 2966 s
   PASS  drc          3 of 3 items passed, 4408 s
   PASS  routing      6 of 6 items passed, 8445 s
   SIGNOFF FAIL wbh_5600 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the grade's 18 main figures into runs/signoff.csv. A make of the run went on to the own
checks and the views; the views of that commit were written from release 1.0's functional constraints and failed
the views check on the clock period, which commit b0b3f67 mends (``make g5600-views`` then passed 26 of 26).

Figures
-------

==========================  ==================================
figure                      signoff_g1
==========================  ==================================
setup, func, SS             +47.8 ps
hold, func, FF              +4.5 ps (SS +25.0 ps)
setup, shift, SS            +5.43 ns
port register skew          9.9 ps (limit 35.7 ps)
power                       206.9 mW (SRAMs 148.2 mW)
drop                        VDD 2.04%, VSS 1.97%
placed cells                111,336
DRC                         0 judged markers (137,861 in stock rules)
==========================  ==================================

Cause of the slew miss
----------------------

All 12 pins are the input of ten inverters and the output of their driver on one net, ``net14917``. Its driver
``rebuffer14917`` is an INVx1 (RVT), placed by the timing repair of the placement stage, that drives 11 inverters
spread over about 30 um of the port band. It belongs to the scan enable tree: its input net also feeds
``scan_en`` buffers and the SE pins of ``u_harvest_buf.out_data`` registers. The flow times the functional mode,
where ``scan_en`` is held at 0, and its reports after routing and after the sign-off extraction list no slew
violator; the repair of slew at global route, which the flow adds for that tree (flow/global_route.tcl), left this
net under the limit with its margin on the global routes. The sign-off timer reads 0.3307 ns at SS, 3% over the
limit, while the slew at TT (0.2156 ns) and FF is far under it.

Fix (not yet made): size the scan enable tree's drivers for their loads on the routed wires, by a scripted change
of the driver on the routed database or a larger slew margin on that tree at global route. The row
stands in signoff/pending until a run shows it gone.

Not run: the release bars (``--release``), and the own checks and ECO scripts in this make before its end was
read; the own checks, the views and both ECO scripts passed on the same layout in the working build (runs
g5600_3 and eco_5600).
