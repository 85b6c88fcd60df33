# SHA-256 of 13_clock_eco.def, the routed database of release 1.1 after its
# clock ECO, as the flow builds it at 8 threads (sha256sum of the build of
# cd586a2, whose hand-off views other than the GDS equal those of REL3)
77edd2e7a7c3071b12d51f27ab742dc9206205d6c6d548f5dc75e27bee165708  13_clock_eco.def
