# Bench runs of release 1.2 that start from random power-on values
+test=resets +seed=2
