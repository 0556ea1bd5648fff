# MASK LIST
# The GDS layers that differ between release 2.0's GDS and the metal-only
# release's, from a layer-by-layer XOR, with the placed cells and the cell
# definitions compared beside them: the masks that the release changes. The
# check fails on a change below M1 or above M7, on any change to the cells,
# on a layer that the kit does not name, and when no layer changes at all.
MASK_BEFORE = $(LAYOUT_DIR)/9_final.gds
MASK_AFTER = $(ECO_DIR)/final/9_final.gds
MASK_DIR = $(ECO_DIR)/checks/masks
MASK_LAYER_NAMES = $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_COMMAND = $(PYTHON_EXE) scripts/mask_list.py
MASK_CASES = $(sort $(wildcard tests/cases/mask_list/*.py))

.PHONY: mask-list mask-list-cases

mask-list: $(MASK_BEFORE) $(MASK_AFTER)
	@mkdir -p $(MASK_DIR)
	@$(MASK_COMMAND) $(MASK_BEFORE) $(MASK_AFTER) $(MASK_LAYER_NAMES) $(MASK_DIR)/mask_list.txt \
		> $(MASK_DIR)/mask_list.log 2>&1 || { grep -E '^FAIL' $(MASK_DIR)/mask_list.log || tail -5 $(MASK_DIR)/mask_list.log; exit 1; }
	@grep -E '^(mask_list: read|PASS)' $(MASK_DIR)/mask_list.log

# Each case script writes a bad after GDS from the built ones, which must
# fail the check against the before GDS with the line of its .expect file.
# The copies are removed once checked.
mask-list-cases: $(MASK_BEFORE) $(MASK_AFTER) $(TECH_DIR)/tech.tcl
	@test -n "$(MASK_CASES)" || { echo "FAIL mask-list-cases: no cases in tests/cases/mask_list"; exit 1; }
	@mkdir -p $(MASK_DIR)/cases
	@passed=0; failed=0; \
	for case in $(MASK_CASES); do \
	    name=$$(basename $$case .py); work=$(MASK_DIR)/cases/$$name; expect=$${case%.py}.expect; \
	    rm -f $$work.gds $$work.log; \
	    if [ ! -f $$expect ]; then \
	        echo "FAIL $$name: no $$expect"; failed=$$((failed + 1)); \
	    elif ! $(PYTHON_EXE) $$case $(MASK_BEFORE) $(MASK_AFTER) $$work.gds $(TECH_DIR)/tech.tcl > $$work.log 2>&1; then \
	        tail -3 $$work.log; echo "FAIL $$name: the case did not apply (log $$work.log)"; failed=$$((failed + 1)); \
	    elif $(MASK_COMMAND) $(MASK_BEFORE) $$work.gds $(MASK_LAYER_NAMES) $$work.txt >> $$work.log 2>&1; then \
	        echo "FAIL $$name: the check passed a bad GDS (log $$work.log)"; failed=$$((failed + 1)); \
	    elif grep -q -E -f $$expect $$work.log; then \
	        echo "pass $$name: $$(grep -m1 -E -f $$expect $$work.log)"; passed=$$((passed + 1)); \
	    else \
	        grep -E '^FAIL' $$work.log | head -5; echo "FAIL $$name: the check failed, but not as $$expect expects"; \
	        failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$work.gds; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; test $$failed -eq 0
