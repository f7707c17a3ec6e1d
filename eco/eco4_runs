+test=workload
+test=lines
+test=config
+test=malformed
+test=read_errors
+test=backpressure
+test=idle
+test=reset_alone
+test=reset_sweep +reset=all
+test=random +seed=1
+test=release_phase +reset=all
+test=reset_release
