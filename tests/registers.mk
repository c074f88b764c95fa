PYTHON ?= python3

# the planted copy must fail with differences (status 1), not with a crash (status 2)
check-registers:
	$(PYTHON) tests/check_registers.py doc/canakkale_pns_registers.xml doc/interface.rst
	$(PYTHON) tests/check_registers.py tests/cases/registers_wrong.xml doc/interface.rst; test $$? -eq 1

.PHONY: check-registers
