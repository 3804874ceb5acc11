# ==============================================================================
# scan.mk
# Scan shift simulation of the final netlists
# ==============================================================================
# Included by the project Makefile and run from the project's root. Both
# levels run even when the first fails, and the target fails if either does.
.PHONY: scan-flush scan-flush-bank scan-flush-top

scan-flush:
	status=0; \
	scripts/scan_flush.sh bank || status=1; \
	scripts/scan_flush.sh top || status=1; \
	exit $$status

scan-flush-bank:
	scripts/scan_flush.sh bank

scan-flush-top:
	scripts/scan_flush.sh top
