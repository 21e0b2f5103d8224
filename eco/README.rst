Metal-only changes of earlier releases
======================================

Releases 1.2 (the rearm change) and 2.1 (``CTRL.REARM_OFF``) were built as
metal-only changes on the routed database of the release before them. Both
changes are in the RTL since release 2.0 and 3.0, so the present layout
needs none of these files, and neither the build nor CI reads them. They are
kept with the paths they had, below the release's folder, and each set runs
in a checkout of its own commit, where those paths are the checkout's own:

======= ========= ==================================================== =========================
release commit    files                                                make include
======= ========= ==================================================== =========================
1.2     525a106   ``rearm.patch`` (under ``eco/`` there), the stage    ``tools/eco/release12``
                  script and the cone script
2.1     9db883c   ``rearm_off.patch`` (under ``eco/`` there), the      ``tools/eco/release21``
                  stage scripts, patch and spare scripts, the sign-off
                  configuration and the planted fault
======= ========= ==================================================== =========================

Their runs are recorded in Rearm ECO runs and Release 2.1 runs, and the
building guide (Earlier releases) gives the make targets.
