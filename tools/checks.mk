# Installed tools behind the project's own checks in scripts/checks.mk

CHECK_THREADS = 4

# Timing and layout queries run the OpenROAD scripts of scripts/ in the layout tool
CHECK_TIMER = $(LAYPNR) -exit -threads $(CHECK_THREADS)

# Four-state gate-level simulation: top, sources, cell libraries, plusargs.
# The kit's cell models run without their specify blocks.
four_state_sim = poppy sim -nospecify +define+FUNCTIONAL $(2) $(addprefix -v ,$(3)) --top $(1) --seed 1 $(4)
