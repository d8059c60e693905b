# =============================================================================
#  Makefile   Telemetry unit testbenches
# =============================================================================
RUN := python3 run.py

.PHONY: all digest stage report

all:
	$(RUN) digest stage report

digest:
	$(RUN) digest

stage:
	$(RUN) stage

report:
	$(RUN) report
