include tools/tools.mk
include $(wildcard mk/*.mk)
