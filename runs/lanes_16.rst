lanes_16: notifications back to back at 16 lanes
================================================

The bound of 10 cycles from a notification to its first probe was missed at ``LANES`` = 16 for rows notified in
consecutive cycles. At that lane count each lane reads two banks for a row, so the lanes take a new row only every
second cycle, while the scan scheduler loaded ``orn_ready`` from queue room alone and took a notification in
every cycle. Rows notified faster than the lanes read them waited in the lane row queues, and each such row's
first probe came one cycle later than the one before. The form of ``orn_ready`` with port registers (the
DDR5-5600 grade's) had the same cause.

Until this run the bench had never run at 16 lanes: it instantiated ``wbh`` without a parameter, and its 16-lane
bound in the updates run weighed banks l and l + 16 of lane l, where lane l reads banks 2l and 2l + 1.

Fix
---

At 16 lanes ``wbh_scan_sched`` keeps ``orn_ready`` low in the cycle after a handshake that allocates a queue
entry. With port registers the handshake is taken a cycle late from the registered pins, so ready is low in the
cycle after every cycle in which it was high in the accepting mode. At 32 lanes the new term is a constant 0.

The bench has a parameter ``LANES`` that it checks against the ID register and, in its own builds at another lane
count (``BENCH_LANES``), passes to ``wbh``. The sign-off bench builds the design as configured, so there the
instance names no parameter. The bench weighs banks 2l and 2l + 1 in the updates run at 16 lanes, and has a latency
case ``R3_back_to_back_rows``: four rows A to D, each with one dirty line in every bank, offered back to back with
``orn_valid`` held high, the LLC answering two cycles after each probe, and each first probe checked against the
bound. Two cases needed mending once the bench ran at 16 lanes, both in the bench: the races case calibrates on a
line of a lane's first bank (a second-bank line is probed one cycle later), and the fabric reset case waits for a
probe of a fully dirty row of its own before the reset, where it had relied on random traffic being in harvest. A
first form passed ``LANES`` to ``wbh`` in every build, and the sign-off design check failed it (``bench/parameters:
1 overrides of the design's parameters``), as did the mutants check, whose bench build on the written netlist found
no parameter ``LANES``.

Results
-------

First probe of each row of ``R3_back_to_back_rows``, in cycles after its own handshake (Verilator; the four-state
simulator gives the same at 16 lanes):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - design
     - 32 lanes
     - 16 lanes, scheduler before the fix
     - 16 lanes, after
   * - release 1.0 RTL
     - 9, 9, 9, 9
     - 9, 10, 11, 12 (FAIL)
     - 9, 9, 9, 9, handshakes 2 cycles apart
   * - release 1.0 with ECO A and ECO B
     - 9, 9, 9, 9
     - not run
     - 9, 9, 9, 9
   * - DDR5-5600 grade (port registers)
     - 10, 10, 10, 10
     - 10, 11, 12, 13 (FAIL)
     - 10, 10, 10, 10, handshakes 2 cycles apart

.. code-block:: text

   row A (40e84): handshake at edge 2964, first probe 9 cycles after it
   row B (40f84): handshake at edge 2965, first probe 10 cycles after it
   row C (41084): handshake at edge 2966, first probe 11 cycles after it
   ERROR edge 2979: row C (41084) first probe 11 cycles after its handshake
   ...
   CASE latency:R3_back_to_back_rows FAIL

The whole bench, twelve runs, at 16 lanes after the fix: 12 of 12 pass on the release 1.0 RTL (``make bench-16``,
2.8 s) and 12 of 12 with ECO A and ECO B (``make eco-b-bench-16``, 3.0 s), with ``notify_to_probe_cycles`` 10
and ``row_scan_cycles`` 2. At 32 lanes ``make bench`` and ``make eco-b-bench`` pass 12 of 12 as before, and the
own scheduler mutants are all killed (11 of 11). The sign-off command's function checks pass on the new bench
(``make function``: design 14 of 14, bench 16 of 16, coverage, mutants 100% and 100% in control logic). The mutant ``ready_not_paced`` (tests/mutants/wbh_scan_sched_16),
which removes the pacing, is killed at 16 lanes by the new case (``make sched-mutants-16``: row C first probe 11
cycles after its handshake).

Netlists at 32 lanes
--------------------

``make synth`` wrote the same netlist before and after the fix, equal to the one of the release 1.0 commit, so
layout s24, ECO A, ECO B and their sign-off (signoff_7) stand:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - netlist
     - commit
     - sha256 of wbh.v
   * - release 1.0 (``make synth``)
     - 21eb0f8
     - 0c80403d98b8c27f663b59fcbbf69da823364a4e9cd3dab94bb1f57f910af2dd
   * - release 1.0, before the fix
     - d873534
     - 0c80403d98b8c27f663b59fcbbf69da823364a4e9cd3dab94bb1f57f910af2dd
   * - release 1.0, after the fix
     - b03e19b
     - 0c80403d98b8c27f663b59fcbbf69da823364a4e9cd3dab94bb1f57f910af2dd
   * - grade (``make g5600-synth``), before
     - d873534
     - c2d2b10ef0c6ab6a0003a301936de925c9a3e77e9c8289138308227fa9e19bff
   * - grade, after
     - b03e19b
     - c2d2b10ef0c6ab6a0003a301936de925c9a3e77e9c8289138308227fa9e19bff

At 16 lanes (``make synth LANES=16``) synthesis elaborates the fixed scheduler. No 16-lane layout exists.

Open
----

- The DDR5-5600 grade at 16 lanes reaches its first probe in 11 cycles in ``R3_notify_to_probe`` for a row whose
  hits lie only in second-read banks, one cycle more than at 32 lanes, as the specification states. The grade is
  built at 32 lanes only, and its bench at 16 lanes is not part of ``make ci``.
- The four-state runs at 16 lanes were made by hand for the release 1.0 RTL only. ``make ci`` runs the 16-lane
  bench in Verilator.
