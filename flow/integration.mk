# PIN ORDER
# The top's pins along the inner edges and the bottom edge, from its abstract
# LEF, into doc/pin_order.rst. The LEF's SIZE gives only the bounding
# rectangle, so the L's inner corner comes from the tile LEF as in the flow.
# The table is generated from the hand-off views (make handoff).
PIN_ORDER_LEF ?= build/handoff/ddbp/ddbp.lef
PIN_ORDER_TILE_LEF ?= build/handoff/ddbp_tile/ddbp_tile.lef
PIN_ORDER_RST ?= doc/pin_order.rst
PIN_ORDER_DIR := build/pin_order

pin_order_die = tclsh flow/ddbp/outline.tcl die $(PIN_ORDER_TILE_LEF)
pin_order = python3 flow/lib/pin_order.py --die-source "flow/ddbp/outline.tcl die $(PIN_ORDER_TILE_LEF)"

.PHONY: pin-order pin-order-broken
pin-order:
	die="$$($(pin_order_die))" && \
	$(pin_order) $(PIN_ORDER_LEF) --die "$$die" --out $(PIN_ORDER_RST)

# Three bad inputs, each of which must fail for its own reason: a view pin
# moved to the bottom edge, a patch pin moved off every edge, and the LEF
# without the L.
move_pin = awk -v pin=$(1) -v rect='$(2)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	inside && $$1 == "RECT" { $$0 = "        RECT " rect " ;"; inside = 0 } { print }' $(PIN_ORDER_LEF)

pin-order-broken:
	rm -rf $(PIN_ORDER_DIR)
	mkdir -p $(PIN_ORDER_DIR)
	die="$$($(pin_order_die))" && \
	$(call move_pin,view_tvalid,250.000 0 250.096 0.024) > $(PIN_ORDER_DIR)/wrong_edge.lef && \
	$(call move_pin,patch_tlast,264.000 100.000 264.018 100.072) > $(PIN_ORDER_DIR)/no_edge.lef && \
	! cmp -s $(PIN_ORDER_LEF) $(PIN_ORDER_DIR)/wrong_edge.lef && \
	! cmp -s $(PIN_ORDER_LEF) $(PIN_ORDER_DIR)/no_edge.lef && \
	{ ! $(pin_order) $(PIN_ORDER_DIR)/wrong_edge.lef --die "$$die" --out $(PIN_ORDER_DIR)/wrong_edge.rst \
		> $(PIN_ORDER_DIR)/wrong_edge.log; } && \
	{ ! $(pin_order) $(PIN_ORDER_DIR)/no_edge.lef --die "$$die" --out $(PIN_ORDER_DIR)/no_edge.rst \
		> $(PIN_ORDER_DIR)/no_edge.log; } && \
	{ ! $(pin_order) $(PIN_ORDER_LEF) --out $(PIN_ORDER_DIR)/no_outline.rst > $(PIN_ORDER_DIR)/no_outline.log; } && \
	cat $(PIN_ORDER_DIR)/wrong_edge.log $(PIN_ORDER_DIR)/no_edge.log $(PIN_ORDER_DIR)/no_outline.log && \
	grep -q "^view_tvalid .* lies on the bottom edge, planned on the inner vertical edge" $(PIN_ORDER_DIR)/wrong_edge.log && \
	grep -q "^patch_tlast .* lies on no edge" $(PIN_ORDER_DIR)/no_edge.log && \
	grep -q "^FAIL .* gives only the bounding rectangle" $(PIN_ORDER_DIR)/no_outline.log && \
	! ls $(PIN_ORDER_DIR)/*.rst 2>/dev/null
