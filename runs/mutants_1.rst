mutants_1: the mutants check without the scheduler's keep
==========================================================

The sign-off command's mutants check keeps ``wbh_scan_sched`` out of its draw ([[mutants.keep]] in
``signoff/wbh.toml``). That keep was tried again with the installed version 1.6d. A copy of the configuration
without the keep, and otherwise equal, was run on the mutants check alone, at 2 cores:

.. code-block:: text

   signoff run build/mut_try/wbh.toml -j 2 --only mutants --out build/mut_try/run

The check has no setting that narrows its draw to one module, but it stops before drawing when a bench run fails
with no mutant on. It ended after 383 s:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 383 s
           error run: with no mutant on, run test=workload of wbh_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR edge 834: probe of 0000042 way 0 matches no notified dirty tracked line (last notification of the row at edge 0                ); see /var/cache/wbh/build/mut_try/run/mutants/bench0/test=workload.log (Yosys drops delays: a module that needs them goes under [[mutants.keep]])
   SIGNOFF FAIL wbh (not signed off): 0 passed; failed: mutants; not run: lock, design, bench, coverage, ...

Ten of the twelve runs failed with 40 errors each, every one a probe that matches no notified row. Only the ecc
and races runs passed.

Cause
-----

The command reads the RTL with Yosys, flattens it and writes it out again as ``mutants/mutated.v``, which
Verilator runs under the bench. The slot-indexed write of ``queue_row`` becomes a ``$shiftx`` cell whose input is
``u_scan_sched.port_row`` (20 bits), with a signed 34-bit shift and a 320-bit result. It is written as:

.. code-block:: text

   assign _00465_ = - { _00439_, 2'h0 };
   wire [19:0] _44746_ = _08516_;
   assign _00476_ = _44746_[$signed(_00465_) +: 320];

Here ``_00439_`` is ``5 * port_slot``, so the base is ``-20*port_slot``. By the language, that part-select places
``port_row`` at bits ``20*port_slot`` and up, with unknown bits elsewhere, which a mask then removes
(``_00104_ = _00460_ & _00476_``). On the case below, which has the same widths, Icarus Verilog and the four-state
simulator place the row there. Verilator reads the line as ``port_row`` shifted down by the low five bits of the
base, and never up to the slot, so the slot's 20 bits read zero for every slot but slot 0. The rows of slots 1 to
15 are lost, and a row that waits for the lanes is read back as row 0.

Case
----

``tests/check_mutants_slot_write.sh`` repeats those steps on ``tests/cases/slot_write.sv``, a write of 16 rows of
20 bits by a 4-bit slot, and runs ``tests/cases/slot_write_tb.sv`` on the source and on the written Verilog with
the command's Verilator options. It exits 1 while the fault is present (14 to 19 s on 2 cores):

.. code-block:: text

   written:
     assign _01_ = - { _00_[8:2], 2'h0 };
     assign _03_ = - { _00_[8:2], 2'h0 };
     wire [19:0] _21_ = row;
     assign _04_ = _21_[$signed(_03_) +: 320];
   slot 1 holds 00000, expected 5a5a1
   slot 15 holds 00000, expected 5a5af
   BENCH FAIL 15 of 16 rows lost
   FAIL the written Verilog loses slot-indexed rows, 14 s

``make sched-mutants-keep`` lists this failure as a miss in ``make ci`` and fails once the case passes, so that
the keep is tried again then.

Result
------

The configuration with the keep, with its new reason, was also run on the mutants check alone at 2 cores
(``--out build/mut_try/keep``). It was stopped after 412 s, once its runs with no mutant on had passed, because
the whole check takes 80 minutes at 6 cores. The mutant figures of that configuration come from the whole run
signoff_4 on s22.

.. list-table::
   :header-rows: 1

   * - configuration
     - runs passing with no mutant on
     - mutants caught
   * - with the keep
     - 12 of 12 (this run and signoff_4)
     - 30 of 30 over all modules, 20 of 20 in control logic with one hung and two replaced as equivalent
       (signoff_4)
   * - without the keep
     - 2 of 12 (this run)
     - none drawn

The keep stays, with a ``tool:`` reason that quotes the written line. The eleven own mutants of the scheduler
stand in (``make sched-mutants``). They were not run again here, since the module and its mutants are unchanged
and the script takes 8 cores. The whole mutants check with the keep was not run again either.
