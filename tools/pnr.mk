# Place-and-route tool

PNR      ?= laypnr
PNR_CPUS ?= 0-7

# Run one layout script in batch, pinned to the flow's cores
PNR_RUN   = taskset -c $(PNR_CPUS) $(PNR) -exit

# Options of the tool's own to standard commands: the tree builder spends
# skew on timing unless it is bounded
export PNR_CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW)
