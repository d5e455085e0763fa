# OWN CHECKS
# Checks of what sign-off does not measure. Each reads the layouts and
# netlists where the flow leaves them, at run time, and fails where one is
# missing. Included after flow.mk, whose paths and libraries it uses.
CHECK_THREADS ?= 2
CHECK_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) -f {files} --top {top} {args}
CHECK_PNR = $(PNR) -exit -no_init -threads $(CHECK_THREADS) {script}
CHECKS_WORK := build/checks

PART_STITCH_LOG := $(PART_LOGS)/3_3_place_gp.log
TOP_LOGS := $(TOP_WORK)/logs/asap7/prach_top/base
TOP_STITCH_LOG := $(TOP_LOGS)/3_3_place_gp.log
TOP_FINAL_DEF := build/top/6_final.def

.PHONY: checks checks-top checks-selftest check-scan check-scan-top check-reset check-vt check-vt-top \
  check-utilization check-clock-slew check-clock-slew-top check-m6 check-broadcast

checks: check-scan check-reset check-vt check-utilization check-clock-slew check-clock-slew-top check-m6 check-broadcast
checks-top: check-scan-top check-vt-top check-clock-slew-top

# SCAN SHIFT
check-scan:
	python3 scripts/check_scan_shift.py --netlist $(PART_RESULTS)/6_final.v --top prach_part \
	  --stitch-log $(PART_STITCH_LOG) --simulator '$(CHECK_SIM)' --work $(CHECKS_WORK)/scan_part

check-scan-top:
	python3 scripts/check_scan_shift.py --netlist $(TOP_RESULTS)/6_final.v --top prach_top \
	  --part-netlist $(PART_RESULTS)/6_final.v --stitch-log $(TOP_STITCH_LOG) \
	  --simulator '$(CHECK_SIM)' --work $(CHECKS_WORK)/scan_top

# RESET FROM AN UNKNOWN STATE
check-reset:
	python3 scripts/check_reset.py --top prach_part --design designs/prach_part.json \
	  --simulator '$(CHECK_SIM)' --work $(CHECKS_WORK)/reset_part
	python3 scripts/check_reset.py --top prach_top --design designs/prach_top.json \
	  --simulator '$(CHECK_SIM)' --work $(CHECKS_WORK)/reset_top
	python3 scripts/check_reset.py --top prach_part --netlist $(PART_RESULTS)/6_final.v \
	  --simulator '$(CHECK_SIM)' --work $(CHECKS_WORK)/reset_part_netlist

# LAYOUT FIGURES
check-vt:
	python3 scripts/check_vt_mix.py --def build/part/6_final.def --level prach_part

check-vt-top:
	python3 scripts/check_vt_mix.py --def $(TOP_FINAL_DEF) --level prach_top

check-utilization:
	python3 scripts/check_utilization.py --placed build/part/3_place.def --routed build/part/6_final.def \
	  --config flow/part/config.mk

check-m6:
	python3 scripts/check_m6_tracks.py --def build/part/6_final.def --reservation flow/part/m6_layer.tcl

# CLOCK SLEW
# Measured only where an SDC limits the clock paths; each level on its own
# final layout.
check-clock-slew:
	python3 scripts/check_clock_slew.py --sdc constraints/prach_part.sdc --limits signoff/prach_part.limits.toml \
	  --layout $(PART_RESULTS)/6_final.odb --spef $(PART_RESULTS)/6_final.spef \
	  --corner slow "$(SS_LIBS) $(PART_MACRO_LIBS)" --corner typical "$(TT_LIBS) $(PART_MACRO_LIBS)" \
	  --corner fast "$(FF_LIBS) $(PART_MACRO_LIBS)" --router '$(CHECK_PNR)' --work $(CHECKS_WORK)/clock_slew_part

# Arguments: the top's flow results, the partition's views and the work
# folder.
define top_clock_slew
	python3 scripts/check_clock_slew.py --sdc constraints/prach_top.sdc --limits signoff/prach_top.limits.toml \
	  --layout $(1)/6_final.odb --spef $(1)/6_final.spef \
	  --corner slow "$(SS_LIBS) $(TOP_MACRO_LIBS) $(2)/prach_part_slow.lib" \
	  --corner typical "$(TT_LIBS) $(TOP_MACRO_LIBS) $(2)/prach_part_typical.lib" \
	  --corner fast "$(FF_LIBS) $(TOP_MACRO_LIBS) $(2)/prach_part_fast.lib" \
	  --router '$(CHECK_PNR)' --work $(3)
endef

check-clock-slew-top:
	$(call top_clock_slew,$(TOP_RESULTS),$(PART_VIEWS),$(CHECKS_WORK)/clock_slew_top)

# BROADCAST LATENCY
check-broadcast:
	python3 scripts/check_broadcast_latency.py --simulator '$(CHECK_SIM)' --work $(CHECKS_WORK)/broadcast

# ROUNDING ECO
# The partition's checks on the ECO layout. Its chains are counted where the
# ECO stitches its new registers, and the placed layout is the frozen one.
ECO_CHECKS_WORK := $(CHECKS_WORK)/eco
.PHONY: checks-eco
checks-eco:
	python3 scripts/check_scan_shift.py --netlist $(ECO_RESULTS)/6_final.v --top prach_part \
	  --stitch-log $(ECO_LOGS)/eco_1_netlist.log --simulator '$(CHECK_SIM)' --work $(ECO_CHECKS_WORK)/scan_part
	python3 scripts/check_reset.py --top prach_part --design $(ECO_WORK)/prach_part.json \
	  --simulator '$(CHECK_SIM)' --work $(ECO_CHECKS_WORK)/reset_part
	python3 scripts/check_reset.py --top prach_part --netlist $(ECO_RESULTS)/6_final.v \
	  --simulator '$(CHECK_SIM)' --work $(ECO_CHECKS_WORK)/reset_part_netlist
	python3 scripts/check_vt_mix.py --def $(ECO_WORK)/6_final.def --level prach_part
	python3 scripts/check_utilization.py --placed build/part/3_place.def --routed $(ECO_WORK)/6_final.def \
	  --config flow/part/config.mk
	python3 scripts/check_m6_tracks.py --def $(ECO_WORK)/6_final.def --reservation flow/part/m6_layer.tcl
	python3 scripts/check_clock_slew.py --sdc constraints/prach_part.sdc --limits signoff/prach_part.limits.toml \
	  --layout $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --corner slow "$(SS_LIBS) $(PART_MACRO_LIBS)" --corner typical "$(TT_LIBS) $(PART_MACRO_LIBS)" \
	  --corner fast "$(FF_LIBS) $(PART_MACRO_LIBS)" --router '$(CHECK_PNR)' --work $(ECO_CHECKS_WORK)/clock_slew_part

# The ECO top: its netlist and layout with the ECO partition's netlist and
# views. Its chains are the frozen top's, as that top's placement stitched
# them.
.PHONY: checks-top-eco
checks-top-eco:
	python3 scripts/check_scan_shift.py --netlist $(TOP_ECO_RESULTS)/6_final.v --top prach_top \
	  --part-netlist $(ECO_RESULTS)/6_final.v --stitch-log $(TOP_STITCH_LOG) \
	  --simulator '$(CHECK_SIM)' --work $(ECO_CHECKS_WORK)/scan_top
	python3 scripts/check_vt_mix.py --def build/top_eco/6_final.def --level prach_top
	$(call top_clock_slew,$(TOP_ECO_RESULTS),$(ECO_VIEWS),$(ECO_CHECKS_WORK)/clock_slew_top)

# SELF-TEST
# Every check on its bad case in tests/cases/checks. The clock slew case
# needs the placed partition, which CI builds.
checks-selftest:
	python3 tests/checks/selftest.py --simulator '$(CHECK_SIM)' --router '$(CHECK_PNR)' \
	  --slow-libs "$(SS_LIBS) $(PART_MACRO_LIBS)" --placed-layout $(PART_RESULTS)/3_place.odb \
	  --work $(CHECKS_WORK)/selftest

# BENCH PROBES
# The runs of the testbench whose checks read names inside the design (the
# resets of the crossing and the partitions' page pools), on the RTL with
# tb/prach_probes.sv bound in. Sign-off's bench may not reach inside the
# design, so these runs stand beside it.
PROBE_WORK := build/probes
PROBE_RUNS := ahb:+test=ahb_+seed=9 overlap:+test=overlap_+case=overlap

.PHONY: bench-probes
bench-probes:
	mkdir -p $(PROBE_WORK)
	python3 -c 'import json; d = json.load(open("designs/prach_top.json")); print("\n".join(d["files"] + ["tb/models/" + m for m in ["ICGx1_ASAP7_75t_L.sv", "fakeram7_2048x39.sv", "fakeram_256x128.sv", "fakeregfile_128x64.sv"]] + d["bench"]["files"] + ["tb/prach_probes.sv"]))' > $(PROBE_WORK)/files.f
	set -e; for run in $(PROBE_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr _ ' '); \
	  poppy sim --timescale 1ns/1ps --threads 1 -f $(PROBE_WORK)/files.f --top prach_tb $$args > $(PROBE_WORK)/$$name.log 2>&1 \
	    || { tail -20 $(PROBE_WORK)/$$name.log; echo "FAIL $$name"; exit 1; }; \
	  grep -q "probes bound" $(PROBE_WORK)/$$name.log || { echo "FAIL $$name: the probes were not bound"; exit 1; }; \
	  grep -q "^BENCH PASS" $(PROBE_WORK)/$$name.log || { grep -m5 "BENCH FAIL" $(PROBE_WORK)/$$name.log; echo "FAIL $$name"; exit 1; }; \
	  echo "PASS $$name: $$(grep -m1 'probes bound' $(PROBE_WORK)/$$name.log)"; \
	done
