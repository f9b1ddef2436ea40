KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2

export TECH_LEF = $(KIT_CELLS)/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_CELLS)/lef/sg13g2_stdcell.lef

# The platform bars these from synthesis and repair.
KIT_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib) $(BLOCK_FAST_VIEWS)
# The typical corner serves only the partition's typical view, which sign-off reads at the top.
export TYP_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_SRAM)/lef/$(sram).lef) $(BLOCK_LEFS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT_SRAM)/gds/$(sram).gds) $(BLOCK_GDS)
