# SIMULATOR
# Poppy runs in four states unless told otherwise, so registers, latches and
# memories start unknown.
SIM_FOUR_STATE = poppy sim --threads $(CHECKS_THREADS)
SIM_TOP = --top
SIM_DEFINE = -D
SIM_NO_SPECIFY = -nospecify

# LAYOUT DATABASE AND TIMER
# laypnr runs the OpenROAD scripts of the checks.
CHECK_PNR = laypnr -no_splash -threads $(CHECKS_THREADS) -exit

# Sources are read from a list file.
SIM_FILE_LIST = -f
