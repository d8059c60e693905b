# =============================================================================
#  Makefile   Unit testbenches of every block
# =============================================================================
.PHONY: all rx tx buf lookup bridge top

all: rx tx buf lookup bridge top

rx:
	$(MAKE) -C rx all

tx:
	cd ../.. && python3 tests/unit/tx/run_tests.py

buf:
	$(MAKE) -C buf test planted

lookup:
	$(MAKE) -C lookup all

bridge:
	$(MAKE) -C bridge all

top:
	$(MAKE) -C top all
