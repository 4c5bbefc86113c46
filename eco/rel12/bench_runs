# Bench runs that hold the cases of release 1.2 and must fail on release 1.1's RTL
+test=resets +seed=2 +verilator+rand+reset+2
+test=retrain +seed=7
+test=eot +seed=10
