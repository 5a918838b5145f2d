PYTHON ?= python3
BUILD  ?= build

.PHONY: test test-quick pkg-check lint primitives pins model-tests unit-tests top-short synth pack \
        full evm model equiv mutants top-slot top-directed netlist-engines netlist-smoke netlist-plant trace-full clean

# CI entry point: every check side by side, logs in build/ci
test:
	$(PYTHON) tools/run_checks.py

# Single checks

pkg-check:
	$(PYTHON) model/gen_pkg.py --check

lint:
	tools/lint.sh

primitives:
	$(PYTHON) tools/check_primitives.py
	$(PYTHON) -m pytest -q tests/flow

pins:
	$(PYTHON) tools/pinplan/check_pins.py
	$(PYTHON) -m pytest -q tests/pinplan

model-tests:
	cd model && $(PYTHON) -m pytest -q tests

unit-tests:
	tb/unit/compressor/run.sh
	tb/unit/decompressor/run.sh
	tb/unit/core/run.sh
	tb/unit/link/run.sh
	tb/unit/mgmt/run.sh
	tb/unit/trace/run.sh
	sim/ecp5/tests/run.sh
	tb/fpga/run.sh

top-short:
	tb/top/run.sh short

top-slot:
	tb/top/run.sh slot

coverage:
	$(PYTHON) tools/coverage.py

top-directed:
	$(MAKE) -C tb/top directed

synth:
	flow/synth.sh

pack:
	flow/pnr.sh --pack-only

mutants:
	$(PYTHON) tools/mutate.py run

netlist-engines:
	tb/netlist/run.sh engines short

# Outside CI
equiv:
	$(PYTHON) flow/equiv_gated_clock.py --top fhc_compressor

full:
	flow/full.sh

trace-full:
	OPT_FAST=-O2 tb/unit/trace/run.sh full wrap

netlist-smoke:
	tb/netlist/run.sh chip short

netlist-plant:
	tb/netlist/run.sh engines short --plant

evm:
	cd model && $(PYTHON) run_evm.py

model:
	formal/run_murphi.sh

clean:
	rm -rf $(BUILD)/*
