# ----------------------------------------------------------------------------
# pin_order.mk
# Pin order table of the final layout
# ----------------------------------------------------------------------------

PIN_ORDER_DEF := build/flow/final/fred.def
TALL_ORDER_DEF := build/tall/final/fred.def
RF64_ORDER_DEF := build/rf64/final/fred.def
PYTHON        ?= python3

.PHONY: pin-order pin-order-tall pin-order-rf64

pin-order: doc/pin_order.rst

pin-order-tall: doc/pin_order_tall.rst

pin-order-rf64: doc/pin_order_rf64.rst

doc/pin_order.rst: $(PIN_ORDER_DEF) flow/pin_order.py
	$(PYTHON) flow/pin_order.py --def $(PIN_ORDER_DEF) --output $@

doc/pin_order_tall.rst: $(TALL_ORDER_DEF) flow/pin_order.py
	$(PYTHON) flow/pin_order.py --def $(TALL_ORDER_DEF) --level fred_tall --output $@

doc/pin_order_rf64.rst: $(RF64_ORDER_DEF) flow/pin_order.py
	$(PYTHON) flow/pin_order.py --def $(RF64_ORDER_DEF) --level fred_rf64 --output $@
