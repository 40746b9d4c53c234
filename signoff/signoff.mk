# ----------------------------------------------------------------------------
# signoff.mk
# Sign-off runs of the function checks
# ----------------------------------------------------------------------------

SIGNOFF_CORES ?= 5

.PHONY: function

# Lock, bench, coverage and mutants need only the sources, so CI runs them on
# every landing; the layout checks run in make signoff.
function:
	@mkdir -p build
	signoff run signoff/fred.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff-function > build/signoff-function.log 2>&1 \
	  || { tail -30 build/signoff-function.log; exit 1; }
	@tail -12 build/signoff-function.log
