# =============================================================================
#  Makefile   Telemetry unit testbenches
# =============================================================================
RUN := python3 run.py

.PHONY: all digest stage report planted

all:
	$(RUN) digest stage report
	python3 planted.py

planted:
	python3 planted.py

digest:
	$(RUN) digest

stage:
	$(RUN) stage

report:
	$(RUN) report
