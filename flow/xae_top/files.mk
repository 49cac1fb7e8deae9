# ----------------------------------------------------------------------------
# files.mk  Top-level source list, partitions excluded
# ----------------------------------------------------------------------------

XAE_RTL_DIR ?= $(XAE_ROOT)/rtl

TOP_UNITS  = xae_top xae_ingress xae_penc xae_param_mem xae_apb xae_bcast_head \
             xae_row_merge xae_reset_ctrl
TOP_SHARED = xae_sram_256x64 xae_sync xae_clock_gate

TOP_RTL = $(sort $(wildcard $(addprefix $(XAE_RTL_DIR)/,$(addsuffix .sv,$(TOP_UNITS) $(TOP_SHARED))) \
                            $(addprefix $(XAE_RTL_DIR)/,$(addsuffix _*.sv,$(filter-out xae_top,$(TOP_UNITS))))))
