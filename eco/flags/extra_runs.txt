+test=flags_events +seed=31
+test=minhits_registers +seed=21
+test=minhits_thresholds +seed=22
+test=minhits_hold +seed=23
+test=minhits_stream +seed=24
+test=minhits_random +seed=25
+test=minhits_resets +seed=26 +verilator+rand+reset+2
+test=minhits_throughput +seed=27
+test=random +seed=7
+test=short
+test=reset_phases +seed=5 +verilator+rand+reset+2
+test=reset_phases +seed=6 +verilator+rand+reset+2
+test=table_reset +seed=8
+test=apb_reset_write +seed=9
