# the tool-specific make includes; every command that names a tool lives in this folder
include tools/synthesis.mk
include tools/equivalence.mk
include tools/layout.mk
include tools/eco.mk
include $(wildcard tools/simulate.mk)
