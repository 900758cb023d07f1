# Each fault that CI must catch, planted once in a copy of the partition's constraints or final layout
# and judged by the cheapest check that still catches it: the constraints by the early run on the
# placed layout, the layout by the layout gate's own checks. The target passes only when every one
# of them fails. It is run by hand, not in CI.
CI_FAULTS_BUILD := $(BUILD)/ci-faults
# fault:check, and early for a fault that the early run judges
CI_FAULTS := unconstrained:constrained:early unmatched:sdc:early macro:macros supply:grid unrouted:routing \
  short:routing slack:slack

.PHONY: check-ci-faults
check-ci-faults:
	@mkdir -p $(CI_FAULTS_BUILD); status=0; \
	for entry in $(CI_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; \
	  python3 checks/ci_faults.py $(CI_FAULTS_BUILD) $$fault || { status=1; continue; }; \
	  out=$(CI_FAULTS_BUILD)/$$fault; \
	  if [ "$${rest#*:}" = early ]; then \
	    how="--early $(SOURCE_BUILD)/place/pxb_source.def"; \
	  else \
	    how="--only $$check"; \
	  fi; \
	  $(SIGNOFF) run $(CI_FAULTS_BUILD)/$$fault.toml $$how -j $(SIGNOFF_JOBS) --out $$out > $$out.log 2>&1; \
	  if python3 checks/ci_faults.py --judge $$out/report.json $$check; then \
	    echo "ci faults: $$fault caught by $$check, as it must be"; \
	  else \
	    echo "ci faults: $$fault passed $$check"; status=1; \
	  fi; \
	done; \
	exit $$status
