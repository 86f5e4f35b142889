# The function of release 1.3.1: that of release 1.1 with DROPPED and EMPTY saturating and ID
# 0x52564402, described by the patched copy of release 1.3.1 and its bench. Shared by the metal
# change itself (1.3.1) and the base built anew with it (1.4).
include = ["signoff/function_1_1.toml"]
design = "build/metal1/src/design.json"
