# ORFS synthesis of the top, with the shards as black boxes
FRD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME = frd_top
export DESIGN_NICKNAME = frd_top
export PLATFORM = asap7
export WORK_HOME = $(FRD_ROOT)/build/flow/frd_top/orfs

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(FRD_ROOT)/rtl/, \
  frd_pkg.sv frd_clock_gate.sv frd_sync2.sv frd_sync2_related.sv frd_reset_sync.sv \
  frd_sram_256x128.sv frd_sram_256x32.sv \
  frd_shard_fifo.sv frd_node_cam.sv frd_slot_map.sv frd_desc_store.sv frd_link_store.sv \
  frd_admission.sv frd_window.sv frd_issue_select.sv frd_completion.sv frd_shard_regs.sv \
  frd_shard.sv \
  frd_ingress_port.sv frd_ingress_alloc.sv frd_shard_tap.sv frd_column_arbiter.sv \
  frd_column_fifo.sv frd_dispatch_alloc.sv frd_completion_route.sv frd_axi_slave.sv \
  frd_config.sv frd_top.sv)
export SYNTH_BLACKBOXES = frd_shard
export SDC_FILE = $(FRD_ROOT)/constraints/frd_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Slow corner libraries
export CORNER = WC

# Flops and clock buffers take the first Vt. With SLVT offered, ABC gave it 39% of the top's cells,
# so the top maps to LVT and RVT and leaves SLVT to timing repair.
export ASAP7_USE_VT = LVT RVT

# The stock full- and half-adder map gives slow carry chains, so adders go through ABC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The shards' macros, so that the front end knows their wrappers' cells
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
