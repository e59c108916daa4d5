# power intent: the UPF read by OpenROAD and held to the final database

UPF_FILE := upf/tic_top.upf
UPF_DB ?= $(firstword $(wildcard $(TOP)/final.odb) $(TOP)/6_dpl.odb)
UPF_OUT ?= $(BUILD)/upf

UPF_CASES := tests/cases/upf_missing_isolation_signal.sed tests/cases/upf_domain_area.sed
UPF_FENCE_CASE := tests/cases/upf_fence_moved.tcl

.PHONY: check-upf check-upf-faults
check-upf: $(UPF_DB) $(UPF_FILE)
	@mkdir -p $(UPF_OUT)
	DB=$(UPF_DB) UPF=$(UPF_FILE) OUT=$(UPF_OUT)/good $(OPENROAD) scripts/check_upf.tcl 2>&1 | tee $(UPF_OUT)/check.log

# Two damaged copies of the UPF, each naming the failure that it must cause in a
# "# expect:" line, and a database whose fence was moved.
check-upf-faults: $(UPF_DB) $(UPF_FILE)
	@mkdir -p $(UPF_OUT)
	for case in $(UPF_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(UPF_FILE) > $(UPF_OUT)/$$name.upf; \
	  ! cmp -s $(UPF_FILE) $(UPF_OUT)/$$name.upf || { echo "$$case changed nothing"; exit 1; }; \
	  ! DB=$(UPF_DB) UPF=$(UPF_OUT)/$$name.upf OUT=$(UPF_OUT)/$$name $(OPENROAD) scripts/check_upf.tcl > $(UPF_OUT)/$$name.log 2>&1; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  [[ -n $$expect ]] && grep -Eq "^FAIL $$expect" $(UPF_OUT)/$$name.log || { echo "check_upf missed: $$case"; exit 1; }; \
	done
	IN=$(UPF_DB) OUT=$(UPF_OUT)/fence_moved.odb $(OPENROAD) $(UPF_FENCE_CASE) > $(UPF_OUT)/fence_moved_damage.log 2>&1
	! DB=$(UPF_OUT)/fence_moved.odb UPF=$(UPF_FILE) OUT=$(UPF_OUT)/fence_moved $(OPENROAD) scripts/check_upf.tcl \
	  > $(UPF_OUT)/fence_moved.log 2>&1
	[[ $$(grep -c "^EXPECT" $(UPF_OUT)/fence_moved_damage.log) -eq 2 ]]
	grep "^EXPECT" $(UPF_OUT)/fence_moved_damage.log | cut -d' ' -f2- | while read -r pattern; do \
	  grep -Eq "^FAIL $$pattern" $(UPF_OUT)/fence_moved.log || { echo "check_upf missed: $$pattern"; exit 1; }; \
	done
	@echo "check_upf rejects every planted fault"
