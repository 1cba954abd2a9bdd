+test=workload
+test=quarter +seed=2
+test=idle
+test=random +seed=1
+test=config +seed=3
+test=core_reset +seed=4
+test=minhits_registers +seed=21
+test=minhits_thresholds +seed=22
+test=minhits_hold +seed=23
+test=minhits_stream +seed=24
+test=minhits_random +seed=25
+test=minhits_resets +seed=26 +verilator+rand+reset+2
