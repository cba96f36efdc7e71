# Simulator: Poppy, in four states

POPPY ?= poppy
SIM_SEED ?= 1

# Read the kit's sequential cell models as a library, so that only the clock
# gate that the RTL instantiates is built
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Unknown-value check of the RTL after reset
XCHECK_FILES ?= tools/xcheck.f
XCHECK_SIM = $(POPPY) sim -f $(XCHECK_FILES) -v $(SIM_CELL_MODELS) --top ina_xcheck_tb \
	--timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(SIM_SEED)

# Scan shift of the routed partition
# The check writes the source list, with the kit's models and their low-Vt
# twins joined into one file, so no -v is needed here.
SCAN_SIM = $(POPPY) sim -f $(SCAN_DIR)/scan_shift.f --top ina_scan_shift_tb \
	--timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(SIM_SEED)

# Scan shift of the routed top, on at most four threads
SCAN_TOP_THREADS = $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
SCAN_TOP_SIM = $(POPPY) sim -f $(SCAN_TOP_DIR)/scan_shift.f --top ina_scan_shift_top_tb \
	--timescale 1ns/1ps -nospecify --threads $(SCAN_TOP_THREADS) --seed $(SIM_SEED)

# Copies in flight at ECO 1's counter clear, on the patched RTL
ECO1_COPY_SIM = $(POPPY) sim -f $(ECO1_COPY_FILES) -v $(SIM_CELL_MODELS) --top ina_eco1_copy_tb \
	--timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(SIM_SEED)

# The repair's fault tests: the engine's testbench and the READ capture sweep, each on a source
# list that names the RTL under test
REPAIR_BENCH_SIM = $(POPPY) sim -f $(1) -v $(SIM_CELL_MODELS) --top ina_engine_tb \
	--timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(SIM_SEED)
REPAIR_CAPTURE_SIM = $(POPPY) sim -f $(1) -v $(SIM_CELL_MODELS) --top ina_read_capture_tb \
	--timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(SIM_SEED)
REPAIR_NETLIST_SIM = $(POPPY) sim -f $(1) --top $(2) \
	--timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(SIM_SEED)
