# Simulator command lines of the project's own checks

# {top} and {files} are filled in by the check scripts
CHECK_SIM_RTL ?= $(SIM) sim --threads $(SIM_THREADS) --top {top} -f {files}
CHECK_SIM_NETLIST ?= $(SIM) sim --threads $(SIM_THREADS) $(SIM_NETLIST_FLAGS) --top {top} -f {files}
