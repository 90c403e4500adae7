VIEW_TIMING_WORK ?= build/view_timing
VIEW_PARTITION_VIEWS ?= build/grd_partition/views/eco

.PHONY: abstract-antenna-case

# an abstract whose antenna figures were taken out, which the check against the layout must refuse
ABSTRACT_ANTENNA_CASE_ODB ?= build/grd_partition/results/ihp-sg13g2/grd_partition/eco/6_final.odb
abstract-antenna-case:
	@mkdir -p $(VIEW_TIMING_WORK)/case
	@expected=$$(sed -n 's/^# abstract_antenna rejects: //p' tests/cases/abstract_antenna_stripped.sed); \
	sed -f tests/cases/abstract_antenna_stripped.sed $(VIEW_PARTITION_VIEWS)/grd_partition.lef \
	  >$(VIEW_TIMING_WORK)/case/grd_partition.lef; \
	if openroad -no_init -exit -threads 1 -python flow/scripts/abstract_antenna.py --check $(ABSTRACT_ANTENNA_CASE_ODB) \
	     $(VIEW_TIMING_WORK)/case/grd_partition.lef >$(VIEW_TIMING_WORK)/case/abstract_antenna.log 2>&1; then \
	  echo "FAIL: the abstract check accepted tests/cases/abstract_antenna_stripped.sed"; exit 1; \
	elif [ -z "$$expected" ] || ! grep "ABSTRACT-ANTENNA FAIL" $(VIEW_TIMING_WORK)/case/abstract_antenna.log | grep -qF "$$expected"; then \
	  echo "FAIL: the abstract check rejected the case without '$$expected'"; exit 1; \
	else \
	  echo "rejected as expected: tests/cases/abstract_antenna_stripped.sed"; \
	  grep "ABSTRACT-ANTENNA" $(VIEW_TIMING_WORK)/case/abstract_antenna.log | head -3; \
	fi
