CI: each fault at the cheapest check that catches it
=====================================================

CI took 44 minutes on release 1.1, and the top's layout gate (``--only`` with the sign-off's macro,
grid, routing, sdc, constrained, exceptions and slack checks on the routed top) was its last step.
In that run the gates' own constraint checks ended last: at the partition the slack check ended
after 858 s and sdc, constrained and exceptions after 1,752 s, and at the top after 430 s and
1,454 s. The early runs read the same constraint files on the placed layouts, in every mode and
corner, while the routing still runs, and they hold an unconstrained endpoint and a constraint that
matches nothing as well. The layout gate now runs macros, grid, routing and slack only.

``make check-ci-faults`` plants each fault that CI must catch in a copy of the partition's
constraints or final DEF (``checks/ci_faults.py``) with a copy of the configuration that reads it,
runs the one check where CI judges it, and passes only when that check fails. It ran once, by hand,
on the release 1.1 partition (rebuilt byte for byte at the revision B commits), with two jobs a run
beside other work. Every fault was caught. In that run the target itself ended in an error: its
judge compared the check's status with "FAIL" where the report writes "fail", so it called the first
fault uncaught although the constrained check had failed. With the judge mended, that fault ran
again alone (``make check-ci-faults CI_FAULTS=unconstrained:constrained:early``).

.. list-table::
   :header-rows: 1

   * - fault
     - planted as
     - caught by
     - the check's words
   * - unconstrained endpoint
     - ``err`` left out of the outputs' delays in func
     - early run, constrained
     - 1 outputs have no set_output_delay: err
   * - constraint that matches nothing
     - a false path to ``u_ingress.no_such_register/D``
     - early run, sdc
     - pin 'u_ingress.no_such_register/D' not found
   * - illegal macro
     - the second tag register file placed on the first
     - layout gate, macros
     - 1 overlaps: g_tag[0].u_ram.u_macro and g_tag[1].u_ram.u_macro
   * - unconnected supply
     - the ground net without its global connection
     - layout gate, grid
     - 166110 supply pins are on no net of their kind
   * - unrouted net
     - the wires of ``_00001_`` taken out
     - layout gate, routing
     - 1 of 47878 signal nets open: _00001_
   * - router DRC violation
     - an M4 wire of ``_00001_`` laid over one of ``_00002_``
     - layout gate, routing
     - 1 shorts: _00001_ to _00002_ on M4, and 10 end-of-line and short markers
   * - negative slack
     - the func clock at 600 ps
     - layout gate, slack
     - -0.055205 ns (at least 0) ... 1081 of 28864 endpoints miss

Each layout-gate fault is caught at the routed layout, the first database that holds what the
fault breaks (the routing, the supplies after the last fill, the final macro places).

With the shorter gate and revision B's bench added, ``.ci/run`` in a clean clone with an empty HOME,
alone on the machine, passed in 2,113 s at release 1.2, against 2,648 s at release 1.1; the layout
gates took 919 s (partition) and 596 s (top), against 1,752 s and 1,392 s.
