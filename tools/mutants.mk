# Equivalence of the surviving mutants

MUTANT_DIR     ?= build/mutant-proofs
MUTANT_ROOT    ?= .
MUTANT_CPUS    ?= 8-11
MUTANT_PATCHES := tests/cases/mutants

# Each mutant: scope of the equivalence job, miter harness and its units, and the outcome on record
texture_hold_inverted_JOB   := dpd cost_array_miter "dpd_cost_array dpd_input dpd_linebuf dpd_census"
texture_hold_inverted_WANT  := equivalent
side_plain_inverted_JOB     := dpd_finalizer finalizer_miter dpd_finalizer
side_plain_inverted_WANT    := equivalent
col_first_idle_inverted_JOB := dpd none
col_first_idle_inverted_WANT := UNDECIDED
side_capture_inverted_JOB   := dpd finalizer_miter dpd_finalizer FLOOR_HELD
side_capture_inverted_WANT  := equivalent
side_plain_stuck_JOB        := dpd_finalizer finalizer_miter dpd_finalizer
side_plain_stuck_WANT       := not equivalent
cell_col_load_stuck_JOB     := dpd cell_path_miter "dpd_finalizer dpd_window_merge dpd_chain"
cell_col_load_stuck_WANT    := equivalent
cell_col_load_control_JOB   := none cell_path_miter "dpd_finalizer dpd_window_merge dpd_chain"
cell_col_load_control_WANT  := not equivalent

# The low-power build's survivor, in its merger with clock gates. The equivalence
# checker gave no answer on it, nor on the merger against its own RTL.
window_divide_state_stuck_JOB  := dpd_window_merge none
window_divide_state_stuck_WANT := UNDECIDED

RELEASE_MUTANTS  = texture_hold_inverted side_plain_inverted col_first_idle_inverted side_capture_inverted \
                   cell_col_load_stuck side_plain_stuck cell_col_load_control
LOWPOWER_MUTANTS = window_divide_state_stuck
MUTANT_NAMES    ?= $(if $(filter lowpower,$(GRADE)),$(LOWPOWER_MUTANTS),$(RELEASE_MUTANTS))

.PHONY: mutant-proofs

# An outcome other than the recorded one fails, and an undecided proof is never counted as a pass
mutant-proofs:
	@mkdir -p $(MUTANT_DIR); start=$$(date +%s); failed=0; \
	for name in $(MUTANT_NAMES); do \
	    log=$(MUTANT_DIR)/$$name.log; \
	    echo "== $$name"; \
	    case $$name in \
	    texture_hold_inverted)   job='$(texture_hold_inverted_JOB)';   want='$(texture_hold_inverted_WANT)' ;; \
	    side_plain_inverted)     job='$(side_plain_inverted_JOB)';     want='$(side_plain_inverted_WANT)' ;; \
	    col_first_idle_inverted) job='$(col_first_idle_inverted_JOB)'; want='$(col_first_idle_inverted_WANT)' ;; \
	    side_capture_inverted)   job='$(side_capture_inverted_JOB)';   want='$(side_capture_inverted_WANT)' ;; \
	    side_plain_stuck)        job='$(side_plain_stuck_JOB)';        want='$(side_plain_stuck_WANT)' ;; \
	    cell_col_load_stuck)     job='$(cell_col_load_stuck_JOB)';     want='$(cell_col_load_stuck_WANT)' ;; \
	    cell_col_load_control)   job='$(cell_col_load_control_JOB)';   want='$(cell_col_load_control_WANT)' ;; \
	    window_divide_state_stuck) job='$(window_divide_state_stuck_JOB)'; want='$(window_divide_state_stuck_WANT)' ;; \
	    esac; \
	    eval "set -- $$job"; scope=$$1; miter=$$2; units=$${3:-}; define=$${4:-}; \
	    (cd $(MUTANT_ROOT) && taskset -c $(MUTANT_CPUS) $(CURDIR)/tools/mutant_equiv.sh $(MUTANT_PATCHES)/$$name.patch \
	        $$scope $(abspath $(MUTANT_DIR))/$$name $$miter "$$units" $$define) 2>&1 | grep -v '^Warning' | tee $$log; \
	    got=$$(tail -1 $$log | sed -e "s/^$$name: //"); \
	    if [ "$$got" = "$$want" ]; then \
	        if [ "$$got" = UNDECIDED ]; then echo "$$name: UNDECIDED, as on record; it stays a survivor"; \
	        else echo "$$name: $$got, as on record"; fi; \
	    else \
	        echo "$$name: $$got, but the record says $$want"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "mutant-proofs: $$failed differ from the record, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
