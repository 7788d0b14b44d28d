Runs
====

Every layout run that decided something, newest last. Slack is at SS in ns-scaled ps with
the run's own parasitics (placement estimate unless the stage says otherwise). Hold is
at FF. Area is the core's standard cells, taps and macros.

=====  ===========  ==================  =========  ========  =========  =========  ========  =====  =========
Run    Level        Stage reached       Record     WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area
=====  ===========  ==================  =========  ========  =========  =========  ========  =====  =========
r01    both         synthesis           r01        est. 0    --         --         --        --     --
e1     nias_engine  detailed placement  r02        -57.4     -528       --         0.100     --     54.2%
e3     nias_engine  detailed placement  r02        -27.9     -136       --         0.099     --     54.2%
e4     nias_engine  detailed placement  r02        -71.2     -417       --         0.099     --     54.2%
t1     nias_prc     detailed placement  r03        -388      -1,132 k   --         --        --     --
=====  ===========  ==================  =========  ========  =========  =========  ========  =====  =========
