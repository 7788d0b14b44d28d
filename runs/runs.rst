Runs
====

Every layout run that decided something, oldest first. Setup slack is at SS and hold at
FF, from the run's own parasitics (placement estimate unless the stage is sign-off).
Area is the core's utilization by standard cells, taps and macros.

=====  ===========  ==================  ======  ========  =========  =========  ========  =====  =====
Run    Level        Stage reached       Record  WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Util
=====  ===========  ==================  ======  ========  =========  =========  ========  =====  =====
r01    both         synthesis           r01     est. 0    --         --         --        --     --
e1     nias_engine  detailed placement  r02     -57.4     -528       --         0.100     --     54.2%
e3     nias_engine  detailed placement  r02     -27.9     -136       --         0.099     --     54.2%
e4     nias_engine  detailed placement  r02     -71.2     -417       --         0.099     --     54.2%
t1     nias_prc     detailed placement  r03     -388      -1.13e6    --         --        --     --
b1     nias_engine  sign-off            r04     +33.8     0          +9.5       1 edge    0      55%
b2     nias_engine  sign-off (timing)   r04     +48.4     0          +5.0       1 edge    0      55%
b3     nias_engine  sign-off            r04     +55.3     0          +10.9      6 edges   0      56%
b4     nias_engine  sign-off PASS       r05     +38.7     0          +6.1       20 edges  0      55.7%
t4     nias_prc     sign-off (partial)  r06     -19       --         +10        0         39     --
t5     nias_prc     routed, ECO e2      r06     +16       0          +12        0         44     --
t6a    nias_prc     sign-off (partial)  r08     +39.9     0          +10.9      0         44     --
t6b    nias_prc     routed, ECO         r08     +8        0          +13        0         346    --
t6     nias_prc     sign-off PASS       r08     +39.4     0          +10.8      0         42     --
b5     nias_engine  sign-off PASS       r08     +38.7     0          +6.1       20 edges  0      55.7%
t7     nias_prc     sign-off (timing)   r09     +102.5    0          +11.0      0         42     --
b6     nias_engine  sign-off (layout)   r10     +55.2     0          +10.6      --        0      55.8%
t8a    nias_prc     routing stopped     r10     --        --         --         1,773     148    --
t8     nias_prc     sign-off (timing)   r10     +45.1     0          +3.9       0         0      --
t9     nias_prc     sign-off (partial)  r11     +100.4    0          +5.5       0         0      --
t10    nias_prc     sign-off (timing)   r11     +98.3     0          +10.0      0         0      --
b7     nias_engine  sign-off PASS       r12     +55.2     0          +10.6      --        0      55.8%
t11    nias_prc     sign-off PASS       r12     +98.3     0          +10.0      0         0      --
t12    nias_prc     global route        r13     -174.8    -4,801     +3.8       89        --     --
t12a   nias_prc     global route        r13     -93.4     -899       +4.9       55        --     --
t12b   nias_prc     global route        r13     -187.7    -2,419     +10.1      27        --     --
t12c   nias_prc     global route        r13     -127.2    -2,215     +0.2       59        --     --
t12d   nias_prc     routed (flow)       r13     +17.5     0          +5.8       55        0      --
t13a   nias_prc     placement failed    r13     --        --         --         --        --     --
t13    nias_prc     global route        r13     --        --         --         29,874    --     --
t14    nias_prc     sign-off FAIL       r13     +25.0     0          +7.9       625       0      --
t15    nias_prc     sign-off (partial)  r13     +14.0     0          +7.6       467       0      --
t11r   nias_prc     sign-off (timing)   r13     +98.3     0          +10.0      --        --     --
b8     nias_engine  sign-off PASS       r14     +55.2     0          +10.6      --        0      55.8%
t16    nias_prc     sign-off PASS       r14     +14.0     0          +7.6       467       0      --
t16r   nias_prc     global route        r15     -190.8    -4,453     -11.1      467       --     --
t17a   nias_prc     routed, ECO         r15     +46.8     0          +10.4      3         4,160  --
t17b   nias_prc     routed, ECO         r15     +19.4     0          +10.4      41        0      --
t17    nias_prc     sign-off (partial)  r15     +22.5     0          +8.1       6         0      --
t17c1  nias_prc     routed, ECO         r16     +26.5     0          +10.6      93        0      --
t17c2  nias_prc     sign-off (timing)   r16     +16.3     0          +10.2      88        0      --
t17c3  nias_prc     sign-off (timing)   r16     +17.1     0          +10.1      57        0      --
p2     nias_prc     sign-off (timing)   r17     +46.6     0          +8.3       3         4,160  --
p6     nias_prc     sign-off (timing)   r17     +12.6     0          -4.25      139       --     --
p7     nias_prc     sign-off (timing)   r17     +43.8     0          +9.9       8         --     --
p8     nias_prc     sign-off (timing)   r17     -51.5     --         +1.4       39        --     --
p9     nias_prc     sign-off (timing)   r17     +22.4     0          +9.8       6         --     --
p10    nias_prc     sign-off (timing)   r17     +36.3     0          +9.5       3         --     --
t18a   nias_prc     sign-off (timing)   r18     +46.7     0          +10.1      42        0      --
t18b   nias_prc     sign-off (timing)   r18     +58.3     0          +10.1      42        0      --
t18c   nias_prc     sign-off (partial)  r18     +66.2     0          +10.3      37        0      --
t18d   nias_prc     routed, ECO         r18     +66.2     0          +10.3      37        0      --
t18    nias_prc     sign-off (timing)   r18     +62.4     0          +9.7       14        0      --
b9     nias_engine  sign-off PASS       r19     +55.2     0          +10.6      --        0      55.8%
t19    nias_prc     sign-off PASS       r19     +62.4     0          +9.7       14        0      --
b10    nias_engine  sign-off FAIL       r20     --        --         --         --        --     --
b11    nias_engine  sign-off PASS       r20     +56.0     0          +10.2      --        0      56.4%
b12    nias_engine  sign-off PASS       r22     +54.9     0          +10.3      --        0      56.0%
t20    nias_prc     sign-off FAIL       r20     +61.2     0          +10.2      --        0      --
t21    nias_prc     routed, ECO         r20     +59.1     --         +10.3      --        --     --
t22    nias_prc     sign-off PASS       r22     +82.3     0          +10.5      21        0      --
t22r   nias_prc     global route        r23     +13.7     0          +9.1       21        --     --
t22s   nias_prc     global route        r23     -51.6     -105.6     +10.6      20        --     --
h1     nias_prc     routed, ECO         r24     +80.6     0          +3.7 flat  --        --     --
h2     nias_prc     sign-off PASS       r24     +82.2     0          +10.5      --        0      --
t23    nias_prc     sign-off PASS       r24     +81.9     0          +10.5      --        0      --
t24a   nias_prc     sign-off FAIL       r25     +61.6     0          +9.7       13        0      --
b14    nias_engine  sign-off PASS       r25     +60.6     0          +8.7       --        0      57.2%
t24    nias_prc     sign-off PASS       r25     +60.3     0          +10.0      101       0      --
b15a   nias_engine  sign-off (trial)    r26     +60.2     0          +10.6      --        0      55.9%
b15    nias_engine  sign-off PASS       r26     +55.2     0          +9.9       --        0      55.2%
t25    nias_prc     sign-off PASS       r26     +84.3     0          +9.5       76        0      --
b16a   nias_engine  routed (trial)      r27     +52.1     0          +9.8       --        0      56.4%
b16    nias_engine  sign-off PASS       r27     +55.3     0          +6.3       --        0      55.9%
t26    nias_prc     sign-off PASS       r27     +67.6     0          +9.3       15        0      --
b16r   nias_engine  sign-off PASS       r28     +55.3     0          +6.3       --        0      55.9%
t26r   nias_prc     sign-off PASS       r28     +67.6     0          +9.3       15        0      --
b17a   nias_engine  routed (trial)      r29     +46.3     0          +10.6      --        --     56.4%
b17    nias_engine  sign-off PASS       r29     +56.1     0          +10.7      --        0      56.0%
t27    nias_prc     sign-off PASS       r29     +49.1     0          +10.3      21        0      --
=====  ===========  ==================  ======  ========  =========  =========  ========  =====  =====
