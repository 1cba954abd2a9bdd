+test=workload
+test=quarter +seed=2
+test=idle
+test=random +seed=1
+test=config +seed=3
+test=core_reset +seed=4
+test=flags_race +seed=33
+test=flags_clear +seed=32
+test=flags_resets +seed=35 +verilator+rand+reset+2
+test=flags_hold +seed=34
+test=flags_random +seed=37
+test=flags_quiet +seed=36
