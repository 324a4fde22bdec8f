CI: coverage and mutants on the RTL that ships
==============================================

From commit 9c3e916 on, ``make ci`` measures coverage and mutants through
``signoff-function-ddbp_1g`` and ``signoff-function-ddbp_tile_1g``
(``signoff run --only lock,design,bench,coverage,mutants``), whose design
files read the patched copy of the RTL (``rtl/`` with
``eco/halt_rtl.patch``, ``ID`` 0x0DDB0002) and the patched bench. It is the
RTL of both speed grades. Before, CI measured coverage and mutants only on
1.2's top (``signoff/ddbp.toml``, ``rtl/`` and ``tb/`` unpatched), mutants
alone on 1.3's tile and no tile coverage. ``signoff-function-ddbp``,
``signoff-function-ddbp_tile`` and ``signoff-function-ddbp_metal`` now run
``lock,design,bench``. The bars are the locked ones, unchanged.

Figures
-------

Run 1: both targets' commands, by hand, in a clone of 8ae85f9 with its
own build folder, at 3 threads each, beside the release run of 1.4:

.. code-block:: text

   ddbp_1g       coverage  lines 99.705 % (at least 90), 675 of 677 covered
   ddbp_1g       coverage  branches 98.333 % (at least 90), 295 of 300 covered
   ddbp_1g       mutants   all 93.333 % (at least 85), 28 of 30 caught
   ddbp_1g       mutants   control 100 % (at least 70), 20 of 20 caught
   ddbp_tile_1g  coverage  lines 99.293 % (at least 90), 281 of 283 covered
   ddbp_tile_1g  coverage  branches 97.414 % (at least 90), 113 of 116 covered
   ddbp_tile_1g  mutants   all 86.667 % (at least 85), 26 of 30 caught
   ddbp_tile_1g  mutants   control 100 % (at least 70), 20 of 20 caught

Survivors: at the top ``ddbp.sv:317`` and ``ddbp_stepper.sv:80``; in the
tile ``ddbp_tile.sv:54``, ``ddbp_clock_gate.sv:9``, ``ddbp_stepper.sv:30``
and ``ddbp_stepper.sv:50``. runs/mutant-survivors.rst gives the cause of
all but ``ddbp_stepper.sv:30``, the grade's fourth in the tile, which was
not looked into. The two runs took 578 s and 247 s. Every bar is met, so
nothing is pending.

Run 2, CI: ``.ci/run`` with an empty HOME on a clean clone of 9c3e916,
with ``build/`` an empty folder, 14:56 to 15:09: ``13 passed, 0 failed``
in 782 s (13 min 2 s). The coverage and mutant figures above came out the
same in both CI targets:

.. code-block:: text

   PASS signoff-function-ddbp_tile_1g (163 s)   coverage 71 s, mutants 160 s
   PASS signoff-function-ddbp (47 s)
   PASS signoff-function-ddbp_tile (46 s)
   PASS signoff-function-ddbp_metal (67 s)
   PASS signoff-function-ddbp_1g (316 s)        coverage 72 s, mutants 313 s
