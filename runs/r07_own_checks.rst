Own checks on the final layouts
===============================

``make checks`` ran the project's own checks on the partition of b4 and the top of t5;
the flat timing was then run again on the top's ECO layout with the parasitics that
sign-off extracted from it (``make flat-check TOP_SIGNOFF_DIR=build/signoff/prc_full``).

==============================  ======  =====================================================
Check                           Result  Figures
==============================  ======  =====================================================
Scan shift, partition           PASS    6 chains, 10,567 flops, out after exactly each length
Scan shift, top                 PASS    46 chains, 72,477 flops, 1,802 shift cycles
Flat timing, ECO layout         PASS    func SS setup +16 ps, FF hold +10 ps; shift SS setup
                                        +4.12 ns, FF hold +10 ps
Flat timing, before the ECO     FAIL    func SS setup -8 ps (TNS -23 ps)
Boundary                        PASS    41 items: utilization, M6 bands, channels, port
                                        registers within 14.6 ps of the mean arrival
IR shares                       FAIL    partition 0.475% of its 1.0%; top not judged, as its
                                        whole sign-off run was ended before it wrote a report
==============================  ======  =====================================================

Each check also ran on a damaged input and failed there (``make checks-fails``). The
top's IR drop read in the log of its sign-off run was 1.58% on VDD and 1.49% on VSS
against its 2.0% share, so the sum stays under 3% by that reading, but the check takes
only a written report and counts it as not run.
