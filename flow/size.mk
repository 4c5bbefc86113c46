# ============================================================================
# size.mk : per-unit size table of partition and top
# ============================================================================

.PHONY: size-table

# Flow builds whose synthesis and layout reports the table is compared with.
# The top is counted after its timing ECO.
SIZE_DIR         ?= build/size
SIZE_CHAN_FLOW   ?= $(CHAN_WORK)
SIZE_TOP_FLOW    ?= $(TOP_WORK)
SIZE_TOP_VARIANT ?= eco

# SIZE_SPEC=doc/spec.rst also replaces the generated tables in the
# specification, between their two marker comments.
SIZE_SPEC ?=

size-table:
	python3 scripts/unit_size.py --chan-dont-use '$(CHAN_DONT_USE)' \
		--top-dont-use '$(TOP_DONT_USE)' --work $(SIZE_DIR) \
		--out $(SIZE_DIR)/unit_size.rst --chan-flow $(SIZE_CHAN_FLOW) \
		--top-flow $(SIZE_TOP_FLOW) --top-variant $(SIZE_TOP_VARIANT) \
		$(if $(SIZE_SPEC),--spec $(SIZE_SPEC))
