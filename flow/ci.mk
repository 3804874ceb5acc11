# ==============================================================================
# ci.mk
# Continuous integration and sign-off targets
# ==============================================================================
.PHONY: ci ci-bench ci-early-bank ci-early-top ci-fourstate signoff

# ------------------------------------------------------------------------------
# Every landing
# ------------------------------------------------------------------------------
ci: model ci-bench ci-flow ci-early-bank ci-early-top ci-fourstate

ci-bench:
	signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-bench

# The bank's early run reads the globally placed database that ci-flow made.
ci-early-bank: ci-flow
	signoff run signoff/cfm_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb -j 6 --out build/signoff/ci-early-bank

# The top is not placed in CI, so its early run reads the synthesized netlist.
ci-early-top: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/cfm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 6 --out build/signoff/ci-early-top

ci-fourstate:
	scripts/fourstate.sh

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------
signoff: bank-final bank-views ci-fourstate
	signoff run signoff/cfm_bank.toml -j 6
	$(MAKE) top-final
	signoff run signoff/cfm_top.toml -j 6
