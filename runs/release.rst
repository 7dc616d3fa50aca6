Release runs
============

``signoff run --release`` judges a layout against the release bars, with
nothing allowed to stay open. Each outline had its own run, from the
project's root with ``build/`` linked to the folder that holds both
layouts.

=========  ==========  ===========================================  =============================
outline    commit      layout                                       verdict
=========  ==========  ===========================================  =============================
base       2662fee     ``make signoff`` at 1268b20                  SIGNOFF PASS, 31 checks
narrow     2662fee     ``make OUTLINE=narrow``, ECO at 6fa42af      SIGNOFF PASS, 32 checks
=========  ==========  ===========================================  =============================

The base had passed a first release run at commit 4c83844 too, before
four faults were given their ``needs``. The base run's last lines at
2662fee::

  PASS  faults       8 of 8 items passed, 365 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hosta_tra-base: 31 passed; not applicable: frozen, antenna, levels

The narrow run's last lines::

  PASS  frozen       3 of 3 items passed, 106 s
  PASS  faults       9 of 9 items passed, 390 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hosta_tra-narrow: 32 passed; not applicable: antenna, levels

The narrow outline's faults include ``west_pin_moved``, a copy of its
final database with ``upd_data[7]`` one track higher, which
``make OUTLINE=narrow check-pins`` fails as it should.

Not applicable in both: ``antenna`` (the kit has no antenna rules) and
``levels`` (no hardened block inside). ``frozen`` applies to the narrow
outline alone, which keeps the logic, ports and pin order of the base's
``build/flow/3_1_global.odb``.
