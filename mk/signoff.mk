# ============================================================================
# signoff.mk : every level to GDS, then signoff and the project's own checks
# ============================================================================

# make signoff                           both levels from their sources to GDS and views, signoff
#                                        on each level, the scan shift simulation and the own checks
# make signoff SIGNOFF_RECORD=--record   the same, writing the figures to runs/signoff.csv
# make -k signoff                        every step runs even where one before it fails
#
# signoff runs every mode of a level (func and shift) in one run. The top's run reads the
# partition's report, so the partition runs first, and a failed verdict does not stop the top's
# run. The target fails at its end unless each level's verdict is PASS or OPEN and every own
# check passed.

SIGNOFF_JOBS   ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_LOGS   := $(BUILD)/signoff_logs

.PHONY: signoff signoff-partition signoff-top signoff-own

signoff: signoff-partition signoff-top signoff-own
	@for level in fec_partition bearberry_fec; do \
	    verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/$$level.log | tail -1); \
	    echo "$$level: $${verdict:-no verdict}"; \
	    case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) failed=1 ;; esac; \
	done; \
	own=$$(tail -1 $(SIGNOFF_LOGS)/own_checks.log); \
	echo "$${own:-own checks: no status}"; \
	case "$$own" in "own checks: exit 0") ;; *) failed=1 ;; esac; \
	test -z "$$failed"

signoff-partition: partition-gds partition-views
	mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; signoff run signoff/fec_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    --out $(BUILD)/signoff/fec_partition 2>&1 | tee $(SIGNOFF_LOGS)/fec_partition.log || true

signoff-top: top-final signoff-partition
	mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; signoff run signoff/bearberry_fec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    --out $(BUILD)/signoff/bearberry_fec 2>&1 | tee $(SIGNOFF_LOGS)/bearberry_fec.log || true

# The own checks read the final views of both levels. Every one runs (-k)
# where one before it fails: without -k, the clean build of signoff_make_1
# stopped at the first failing check (flat timing, which fails while the
# design misses hold), and the checks after it did not run. The target's
# last step reports their status with the two verdicts.
signoff-own: partition-gds top-final
	mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; $(MAKE) -k scan-sim scan-sim-fault own-checks own-checks-fault 2>&1 \
	    | tee $(SIGNOFF_LOGS)/own_checks.log; echo "own checks: exit $$?" >> $(SIGNOFF_LOGS)/own_checks.log
