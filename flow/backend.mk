# ======================================================================
# backend.mk        Back-end stages, own checks and sign-off
# ======================================================================

BACKEND       := flow/backend_settings.tcl
BACKEND_COMMON := $(BACKEND) flow/backend_common.tcl flow/extract_spef.tcl

.PHONY: scan-stitch cts global-route detail-route eco finish gds \
        check-clock check-vt check-scan check-layers scan-shift reset-xcheck reset-split \
        check-clock-fault check-vt-fault check-scan-fault check-layers-fault scan-shift-fault \
        reset-split-fault \
        backend-checks signoff views read-views views-fault routed-picture

# ======================================================================
# Stages
# ======================================================================

$(eval $(call stage,8_scan_stitch,$(BUILD)/7_repair.odb,$(SDC) $(BACKEND)))
$(eval $(call stage,9_cts,$(BUILD)/8_scan_stitch.odb,$(SDC) constraints/shift.sdc flow/9_shift_hold.tcl $(BACKEND)))
$(eval $(call stage,10_global_route,$(BUILD)/9_cts.odb,$(SDC) $(BACKEND)))
$(eval $(call stage,11_detail_route,$(BUILD)/10_global_route.odb,$(BACKEND_COMMON)))
$(eval $(call stage,12_eco,$(BUILD)/11_detail_route.odb,$(SDC) constraints/shift.sdc $(BACKEND_COMMON) flow/eco_repair.tcl flow/eco_route.tcl))
$(eval $(call stage,13_finish,$(BUILD)/12_eco.odb,$(BACKEND_COMMON)))

# 13_finish writes every final view beside its own database
FINAL := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.gds

$(FINAL): $(BUILD)/13_finish.odb
	@test -f $@ || { echo "$@ is missing: run make -B $(BUILD)/13_finish.odb"; exit 1; }

scan-stitch:  $(BUILD)/8_scan_stitch.odb
cts:          $(BUILD)/9_cts.odb
global-route: $(BUILD)/10_global_route.odb
detail-route: $(BUILD)/11_detail_route.odb
eco:          $(BUILD)/12_eco.odb
finish:       $(FINAL)
gds:          $(BUILD)/final.gds

# ======================================================================
# Own checks
# ======================================================================

CLOCK_ODB  ?= $(BUILD)/final.odb
CLOCK_SPEF ?= $(BUILD)/final.spef
VT_ODB     ?= $(BUILD)/final.odb
SCAN_ODB   ?= $(BUILD)/final.odb
LAYERS_ODB ?= $(BUILD)/final.odb
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt

check-clock: $(CLOCK_ODB) $(CLOCK_SPEF)
	ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/check_clock.tcl

check-vt: $(VT_ODB)
	ODB=$(VT_ODB) $(OPENROAD) scripts/check_vt.tcl

check-scan: $(SCAN_ODB)
	ODB=$(SCAN_ODB) $(OPENROAD) scripts/check_scan.tcl

check-layers: $(LAYERS_ODB)
	ODB=$(LAYERS_ODB) $(OPENROAD) scripts/check_layers.tcl

scan-shift: $(SCAN_NETLIST)
	tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) build/scan_shift

reset-xcheck: $(BUILD)/final.v
	bash tests/reset_xcheck/run.sh $(BUILD)/final.v

reset-split:
	bash tests/reset_split/run.sh

# ----------------------------------------------------------------------
# Each check on a damaged copy
# ----------------------------------------------------------------------

# check_clock: four delay cells ahead of one register's clock pin.
# check_vt: a third of the cells turned SLVT. check_scan: the first
# lockup latch taken out of its chain. check_layers: a signal wire on
# M8. The scan shift simulation: one flop's SI tied to its own QN.
# The reset split test: the ring node's handshake and snapshot take on
# the asynchronous copy of the core reset again.
FAULT_ODB ?= $(BUILD)/final.odb

check-clock-fault check-vt-fault check-scan-fault check-layers-fault: $(FAULT_ODB)
	@mkdir -p $(FAULT)
	FAULT_KIND=$(@:check-%-fault=%) ODB=$(FAULT_ODB) OUT=$(FAULT)/$(@:check-%-fault=%).odb \
	    $(OPENROAD) scripts/damage_copy.tcl > $(FAULT)/$(@:check-%-fault=%)_copy.log
	! ODB=$(FAULT)/$(@:check-%-fault=%).odb $(OPENROAD) scripts/check_$(@:check-%-fault=%).tcl 2>&1 \
	    | tee $(FAULT)/check_$(@:check-%-fault=%).log
	grep -q '^FAIL' $(FAULT)/check_$(@:check-%-fault=%).log

scan-shift-fault: $(SCAN_NETLIST)
	@mkdir -p $(FAULT)
	python3 tests/scan_shift/break_chain.py $(SCAN_NETLIST) $(FAULT)/broken_chain.v
	! tests/scan_shift/run.sh $(FAULT)/broken_chain.v $(SCAN_CHAINS) build/scan_shift_fault 2>&1 \
	    | tee $(FAULT)/scan_shift.log
	grep -q '^FAIL' $(FAULT)/scan_shift.log

reset-split-fault:
	@mkdir -p $(FAULT)
	! bash tests/reset_split/run.sh --fault 2>&1 | tee $(FAULT)/reset_split.log
	grep -q '^fault copy: failing cases: idle_split request_split snapshot_split snapshot_hold$$' $(FAULT)/reset_split.log

# ======================================================================
# Sign-off
# ======================================================================

# Every stage from the sources to GDS, the sign-off command and every
# own check. A failure is listed and the rest still run.
SIGNOFF_CHECKS := check-floorplan check-fanout check-clock check-vt check-scan check-layers scan-shift reset-xcheck reset-split read-views

backend-checks: $(FINAL)
	@failed=0; summary=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check FANOUT_ODB=$(BUILD)/final.odb > $(BUILD)/logs/$$check.log 2>&1; then \
	        summary="$$summary\nPASS $$check"; \
	    else \
	        summary="$$summary\nFAIL $$check (see $(BUILD)/logs/$$check.log)"; failed=1; \
	    fi; \
	done; \
	echo -e "$$summary"; exit $$failed

signoff: $(FINAL) views
	@mkdir -p $(BUILD)/logs
	@signoff run signoff/tunny_oce.toml -D build=$(BUILD) -j $(THREADS) --record --out build/signoff/full 2>&1 | tee $(BUILD)/logs/signoff.log; \
	verdict=$$(tail -n 1 $(BUILD)/logs/signoff.log); \
	checks=0; $(MAKE) --no-print-directory backend-checks || checks=1; \
	echo "signoff command: $$verdict"; \
	[ $$checks -eq 0 ] && echo "own checks: all passed" || echo "own checks: some failed"; \
	case "$$verdict" in "SIGNOFF PASS"*) exit $$checks ;; *) exit 1 ;; esac

# ======================================================================
# Views for integration
# ======================================================================

# LEF, the constraints of each mode as read with the clock arrival that
# they count from, and Liberty at SS and FF from flat timing, each
# corner in a session of its own. GDS, netlist and SPEF are the final
# views above, and read-views reads every view back.
views: $(FINAL) flow/14_views.tcl flow/14_timing_model.tcl
	@mkdir -p $(BUILD)/logs
	for view in func:slow func:fast shift:slow; do \
	    VIEW_MODE=$${view%:*} VIEW_CORNER=$${view#*:} $(OPENROAD) flow/14_views.tcl 2>&1 \
	        | tee $(BUILD)/logs/14_views_$${view/:/_}.log || exit 1; \
	done
	pids=""; for corner in slow fast; do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/14_timing_model.tcl > $(BUILD)/logs/14_timing_model_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h 'FLW-0155\|ERROR' $(BUILD)/logs/14_timing_model_*.log; exit $$status
	ls -l $(BUILD)/views $(FINAL)

read-views: $(FINAL)
	bash scripts/read_views.sh $(BUILD)

# The read-back on a copy of the views whose late SS model has one
# output arc 10 ps early, which must fail on that arc.
views-fault: $(FINAL)
	@mkdir -p $(FAULT)/views_build/views
	cp $(BUILD)/views/*.lib $(BUILD)/views/*.lef $(BUILD)/views/*.sdc $(FAULT)/views_build/views/
	ln -sf $(abspath $(BUILD))/final.v $(abspath $(BUILD))/final.spef $(abspath $(BUILD))/final.gds $(FAULT)/views_build/
	python3 scripts/damage_model.py $(BUILD)/views/tunny_oce_slow_max.lib $(FAULT)/views_build/views/tunny_oce_slow_max.lib
	! bash scripts/read_views.sh $(FAULT)/views_build 2>&1 | tee $(FAULT)/read_views.log
	grep -q '^FAIL m_axis_tdata\[0\] setup' $(FAULT)/read_views.log

# ======================================================================
# Picture
# ======================================================================

routed-picture: $(BUILD)/final.odb
	openroad -no_init -exit -python scripts/routed_picture.py $(BUILD)/final.odb runs/routed.png
