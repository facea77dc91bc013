# Netlist and DEF of release 1.0's routed core, as run 26 built them
# (make eco-base-record RUN=26); make eco-base-check compares a build with them.
55b18a8c74a1865d109694a5a6e1b682bf37c2a0d844ead1653b6d7df4971b9c  6_final.v
3e15fd3246a4ed859ec224ff62bdc53d05f70fab80dd60f03d659a585b05a049  6_final.def
