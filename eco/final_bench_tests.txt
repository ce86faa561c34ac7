+test=workload
+test=cleared
+test=backpressure
+test=pool
+test=rewrite
+test=superblock_gaps
+test=responses
+test=resets +multisample
+test=protocol +multisample
+test=registers
+test=overlap
+test=random +seed=1
+test=workload +multisample
+test=workload +multisample +latency=48
+test=workload_4x
+test=workload_4x +latency=48
+test=one_line
+test=cleared +multisample
+test=cleared_4x
+test=planes
+test=plane_pool
+test=plane_slots
+test=rewrite_4x
+test=config_planes
+test=superblock_gaps +latency=48
