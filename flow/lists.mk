#==============================================================================
# lists.mk : print the library and LEF lists, one a line
#==============================================================================
.PHONY: slow-libs fast-libs typical-libs lefs
slow-libs:
	@printf '%s\n' $(R2C_SLOW_LIBS)
fast-libs:
	@printf '%s\n' $(R2C_FAST_LIBS)
typical-libs:
	@printf '%s\n' $(R2C_TYPICAL_LIBS)
lefs:
	@printf '%s\n' $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(R2C_EXTRA_LEFS)
