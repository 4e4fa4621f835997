# Tool command of the flat timing run

# One thread a session, since the sessions run side by side
FLAT_TIMER_TOOL ?= laypnr
FLAT_TIMER = $(FLAT_TIMER_TOOL) -no_splash -threads 1 -exit
