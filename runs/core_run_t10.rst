===============================================================
Partition run T10 and top run Z3: both levels from an empty build
===============================================================

Run T9 took run T6's routed database through the ECO and the electrical stage again, so its figures had not
yet come from one build of the flow from synthesis. We built both levels again from an empty build folder
with ``make`` on commit 554282f (the flow of commit b7546ec; the later commits change only tests and
documents), at four threads a stage as the flow pins them.

Partition run T10
=================

Every stage repeated run T6's and run T9's figures to the line, so the flow is deterministic at its pinned
thread count and run T9's GDS is what ``make`` builds:

- detailed route: 0 violations, 15 antenna nets before the ECO's repair;
- ECO: ``worst slack max -0.77`` before, and register paths +0.03 ns, hold +0.09 ns after, with the
  recovery path of the flow's own mode at -0.57 ns as on run T6;
- electrical stage: 5 clock repeaters, 8 tie cells, 7 driver buffers and 8 load buffers, as on run T9.

The whole sign-off run (``signoff run signoff/chdec_core.toml -j 8 --record``) gave::

    PASS  slack        63 of 63 items passed
    PASS  clocks       15 of 15 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed, 2518 s
    SIGNOFF PASS chdec_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run T9
     - run T10
   * - setup, hold (ns)
     - +0.017, +0.075
     - +0.017, +0.075
   * - port skew (ns), clock slew (ps)
     - 0.465, 130
     - 0.465, 130
   * - IR drop
     - 0.34%
     - 0.34%
   * - cells, placed cells, utilization
     - 37,312, 47,782, 76.6%
     - 37,312, 47,782, 76.6%
   * - mutants, control mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
   * - verdict
     - PASS
     - PASS

``make test-scan-in SCAN_IN_DB=build/flow/chdec_core/6_final.odb`` passes on run T10 and fails its faulty
case. The layout picture is run T9's (``core_route_t9.png``), since the database is the same.
