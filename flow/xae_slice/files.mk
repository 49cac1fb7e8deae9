# ----------------------------------------------------------------------------
# files.mk  Partition source list
# ----------------------------------------------------------------------------

XAE_RTL_DIR ?= $(XAE_ROOT)/rtl

SLICE_UNITS  = xae_slice xae_bcast_stage xae_tile_loader xae_score xae_softmax \
               xae_accum xae_state_io xae_norm xae_row_stage
SLICE_SHARED = xae_sram_64x256 xae_sram_64x28 xae_clock_gate

SLICE_RTL = $(sort $(wildcard $(addprefix $(XAE_RTL_DIR)/,$(addsuffix .sv,$(SLICE_UNITS) $(SLICE_SHARED))) \
                              $(addprefix $(XAE_RTL_DIR)/,$(addsuffix _*.sv,$(SLICE_UNITS)))))
