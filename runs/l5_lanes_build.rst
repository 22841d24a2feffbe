Run L5: build time of the bench at four lanes
=============================================

In run F4's session ``make bench-lanes`` failed three times before any
test ran. Make stopped once with ``wait: No child processes``, and twice
the script's 900 s time-out ended the model build, the last time on a
nearly idle machine. F4's last try ended with::

    make: *** [/opt/sim/share/verilator/include/verilated.mk:283: Vsst_lookup_tb___024root__0.o] Terminated
    LANES_BENCH FAIL: build

We timed each stage of the build on the bench of ``422c087`` at three and
four lanes, on two cores while the flow ran on others, with
Verilator 5.046 and GCC 12.4.

Cause
-----

Verilator's own stage takes between 11 and 51 s of wall time, depending on
the load. The time goes to one C++ file. Verilator inlines every task of
the bench into the coroutine of its main ``initial`` block
(``_eval_initial__TOP__Vtiming__11__1``), which has 142,304 lines and fills
``Vsst_lookup_tb___024root__0.cpp`` (12.6 MB). This file is the same at
three and four lanes, apart from the bench's path in its strings. The lane
count changes only the design's evaluation code (18.7 MB of C++ at three
lanes, 20.3 MB at four). In F4's last try every other object was written
within 40 s of the start of Verilator's stage, and this one was still
compiling when the time-out ended the build 15 minutes later.

The script used ``--binary`` with Verilator's default ``-Os`` for the
model. We compiled the file alone on one core:

.. list-table::
   :header-rows: 1

   * - bench
     - lines in the coroutine
     - ``-O0``
     - ``-O1``
     - ``-Os``
   * - ``5b62544`` (run F3)
     - 136,782
     - not run
     - not run
     - 889.1 s
   * - ``422c087``
     - 142,304
     - 89.4 s, 1.6 GB
     - stopped after 821 s
     - 1,241.6 s, 2.2 GB

The RTL has not changed since ``5b62544``, which F3 and F4 both built.
F3 ran from ``f0c3f23``, whose bench is that of ``5b62544``. Commit ``837cef3`` then added the fetch port order and the
``scan_mode`` pulses to the bench (181 lines), and both are inlined into
the same coroutine. The coroutine grew by 4%, while its ``-Os`` compile
grew by 40%. F3's bench already took 889 s here for this file alone,
close to the time-out, so the larger one reached the time-out on an idle
machine as well.

We did not see make's ``wait: No child processes`` in the five builds of
this run, and its cause is not known.

Fix
---

``tests/lanes/run.sh`` passes ``OPT_FAST=-O0`` to the model's make, so the
model is compiled unoptimised. Verilator's runtime library keeps its
default. The build takes as many jobs as the cores that the script may use
(``nproc`` under ``taskset``) instead of a fixed four. The bench, the
design and the three runs are unchanged. The build time-out stays at
900 s and fails the script when it is reached. A copy of the script with
a 20 s time-out stopped with ``LANES_BENCH FAIL: build`` and exit code 1.

``make bench-lanes CPUS=10-11``:

.. list-table::
   :header-rows: 1

   * - item
     - before (F4, ``-Os``, four jobs)
     - after (``-O0``, two cores)
   * - model build
     - past 900 s in two tries
     - 108.3 s (Verilator 14.6 s, C++ 92.5 s)
   * - whole target
     - failed
     - 127.4 s, exit 0
   * - ``+test=workload``
     - not run
     - pass, 5.4 s
   * - ``+test=index +seed=4``
     - not run
     - pass, 1.7 s
   * - ``+test=review +seed=10``
     - not run
     - pass, 11.1 s

On one core (``CPUS=10``) the build took 143.7 s and the target 159.0 s,
and the three runs passed. ``tests/lanes/run.sh 3`` on two cores built in
106.2 s, and the same three runs passed at three lanes. The workload
prints ``lookup_mps 23.49`` and ``lane_hold_max 126`` at both lane counts.
Unoptimised, the model simulates 7 to 11 us a second, so the longest run
takes 11.1 s of its 300 s limit.

Not run
-------

The ``-O1`` compile was stopped before it finished, and the ``-O0``
compile of F3's bench was not run.
