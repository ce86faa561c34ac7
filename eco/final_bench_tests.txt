+test=workload +multisample
+test=workload_4x +multisample
+test=cleared +multisample
+test=backpressure
+test=pool +multisample
+test=rewrite +multisample
+test=superblock_gaps +multisample
+test=responses +multisample
+test=resets +multisample
+test=protocol +multisample
+test=overlap +multisample
+test=plane_slots
