export DESIGN_NAME = pipirima
export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

# MACROS AND PADS
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
IHP_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export ADDITIONAL_LEFS = $(IHP_DIR)/lef/$(SRAM).lef \
                         $(IHP_DIR)/lef/sg13g2_io.lef \
                         $(IHP_DIR)/lef/bondpad_70x70.lef
# The macro's Liberty comes from the run-time copy that flow.mk makes with A_DOUT's capacitance limit mended.
export ADDITIONAL_SLOW_LIBS = $(FLOW_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                              $(IHP_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(FLOW_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                              $(IHP_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(FLOW_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
                             $(IHP_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# SYNTHESIS
# Mapping is done against the slow corner, where the 115 MHz target binds.
export LIB_FILES = $(SLOW_LIB_FILES)
# Units above 1,000 gate equivalents keep their hierarchy, so ABC maps one unit at a time and cells keep
# their unit's name. On this kit ABC's area script gives faster logic than its speed script. The buffers
# that ABC adds are removed at the floorplan, where the resizer buffers by placement instead.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# ABC and the resizer would use input pads as buffers without this.
export DONT_USE_CELLS = sg13g2_IOPad*

# PLACEMENT
# The pads drive and take the ports, so no port buffers.
export DONT_BUFFER_PORTS = 1
