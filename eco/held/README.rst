Change held
===========

Release 1.4's metal-only change on release 1.3's top: ERROR_FLAGS bit 5,
``held``. The interface document describes the bit.

==================  ==============================================================
File                Contents
==================  ==============================================================
``rtl.patch``       the two registers of the bit and its read term, on ``rtl/``
``bench.patch``     the port monitor of bit 5 in the testbench, and the directed
                    case ``tests/cases/held``
``gen_cases.py``    the generator of the directed case's files
``tests.txt``       the change's runs: ``held`` follows ``errors`` in one run
``mutants/``        three deliberate bugs of the new logic
==================  ==============================================================

The files of ``tests/cases/held`` in ``bench.patch`` are generated. After a
change to ``gen_cases.py``, write them with
``python3 eco/held/gen_cases.py --out DIR`` into a copy of ``tests/cases`` and
make the patch again. ``make eco-bench ECO=held`` fails when the generator no
longer writes the files that the patch holds.

Sign-off's bench takes twelve runs at most, and release 1.3's description
has twelve, so the directed case runs in the same simulation as ``errors``,
after a reset of both domains.

==================================  ===============================================
Command                             What it does
==================================  ===============================================
``make eco-bench ECO=held``         every run on the patched RTL
``make eco-bench-fails ECO=held``   the same runs on release 1.3's RTL, which
                                    must fail
``make eco-mutants ECO=held``       each mutant alone on the patched RTL, which
                                    must fail a run
==================================  ===============================================
