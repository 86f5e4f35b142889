# The function of release 1.5: that of release 1.3.1 with the commit kept in the order that the
# ports saw it and the first status snapshot after a ring reset taken afresh, described by the
# patched copy of release 1.5 and its bench.
include = ["signoff/function_1_1.toml"]
design = "build/order/src/design.json"
