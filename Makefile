# Channel emulator build and test targets
SHELL := /bin/bash
PYTHON ?= python3
LANES ?= 24
export TMPDIR ?= /tmp

.PHONY: test sta-test lint model model-test model-check packer-test packer-measure unit-tests unit-read unit-tap unit-lane \
        unit-control unit-io unit-capture top-test synth synth26 pack pack26 constraints-check mutants pnr release clean

test:
	$(PYTHON) tools/run_checks.py

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Wno-PINCONNECTEMPTY -y tb/ecp5 \
	  $$(grep -v '^#' rtl/files.f) --top-module emulator_top
	verilator --lint-only -Wall --timescale 1ns/1ps -Wno-PINCONNECTEMPTY -y tb/ecp5 -GLANES=26 \
	  $$(grep -v '^#' rtl/files.f) --top-module emulator_top

model:
	$(MAKE) -C model

model-test: model
	$(MAKE) -C tests/model

# Murphi models of the lane link and host retry rules, outside CI
model-check:
	@command -v rumur >/dev/null || { echo "model-check: rumur is not installed (apt package rumur)" >&2; exit 1; }
	model/murphi/check.sh

packer-test:
	$(PYTHON) -m pytest -q tests/packer tests/packer_spec tools/pinplan
	$(PYTHON) -m tools.packer measure --count 2000 --jobs 4 --out build/packer/measure-ci

sta-test:
	$(PYTHON) -m pytest -q tests/sta

packer-measure:
	$(PYTHON) -m tools.packer measure --count 10000 --jobs 8 --out build/packer/measure

unit-tests: unit-read unit-tap unit-lane unit-control unit-io unit-capture

unit-read:
	$(MAKE) -C tb/read sim
	$(MAKE) -C tb/read sim LANES=26

unit-tap:
	$(MAKE) -C tb/tap test faults
	$(MAKE) -C tb/tap test LANES=26

unit-lane:
	$(MAKE) -C tb/lane test broken

unit-control:
	$(MAKE) -C tb/control test planted

unit-capture:
	$(MAKE) -C tb/capture test

unit-io:
	$(MAKE) -C tb/ecp5 test
	$(PYTHON) tools/pinplan/pinplan.py --check

top-test: model
	$(PYTHON) tests/cases/top/make_tables.py --check tests/cases/top/*.txt
	$(MAKE) -C tb/top run

synth:
	LANES=24 flow/synth.sh

synth26:
	LANES=26 flow/synth.sh

pack:
	LANES=24 flow/pack_check.sh
	$(PYTHON) -m pytest -q tests/flow

pack26: synth26
	LANES=26 flow/pack_check.sh

constraints-check:
	$(PYTHON) tools/check_constraints.py constraints/emulator.lpf

mutants:
	$(PYTHON) tools/mutate/run.py

pnr: synth
	flow/pnr_seeds.sh

release: pnr pack26 packer-measure full-length

clean:
	rm -rf build/*

.PHONY: fourstate netlist-smoke coverage full-length

fourstate:
	$(MAKE) -C tb/fourstate test

netlist-smoke: model
	$(MAKE) -C tb/gate smoke

coverage: model
	$(MAKE) -C tb/top coverage

# Full-length Verilator run of emulator_top at the stated rates, outside CI
full-length:
	$(MAKE) -C tb/long

# Hold and clock crossings on one routed seed of flow/pnr.sh
.PHONY: sta sta-placed
SEED ?= 1
STA_RUN = build/pnr_$(LANES)/seed$(SEED)

sta:
	$(PYTHON) tools/sta/check.py --netlist $(STA_RUN)/routed.json --sdf $(STA_RUN)/routed.sdf \
	  --crossings doc/crossings.tsv --report $(STA_RUN)/sta.txt

# Estimated timing of a placement made with --no-route --write, failing endpoints by block
PLACED ?= $(STA_RUN)/placed.json

sta-placed:
	$(PYTHON) tools/sta/placed.py --netlist $(PLACED) --lpf constraints/emulator.lpf \
	  --report $(basename $(PLACED))_timing.txt
