# WORST PATHS AND HOLD CELLS
# Both modes are timed on the final layout, one session each, and the reports
# and logs go to its reports folder. The layout itself is only read.
PATHS_THREADS ?= 4

PATHS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS_DIR=$(LAYOUT_VIEWS) RESULTS_DIR=$(LAYOUT_DIR) \
  SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(PATHS_THREADS)

.PHONY: paths
paths:
	@for file in $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef; do \
	  test -f $$file || { echo "paths: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(LAYOUT_DIR)/reports
	@for mode in func shift; do \
	  echo "paths: $$mode mode"; \
	  $(PATHS_ENV) MODE=$$mode $(OPENROAD_EXE) -exit -no_init flow/paths.tcl \
	    > $(LAYOUT_DIR)/reports/final.paths.$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reports/final.paths.$$mode.log; \
	         echo "paths: $$mode mode failed, see $(LAYOUT_DIR)/reports/final.paths.$$mode.log"; exit 1; }; \
	done
