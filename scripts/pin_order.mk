# PIN ORDER
# Each level's pin order is written from its final database and read back against it. The bad input
# is the top's database with one router pin moved by 0.48 um, which must fail the comparison.
PIN_ORDER_DIR     ?= build/handoff
PIN_ORDER_OPENROAD = openroad -exit -no_init
PIN_ORDER_LEVELS  := ni_slice ni_top

.PHONY: pin-order pin-order-bad
pin-order:
	@mkdir -p $(PIN_ORDER_DIR)
	@for level in $(PIN_ORDER_LEVELS); do \
	  env PIN_DB=build/flow/$$level/final.odb PIN_ORDER_OUT=$(PIN_ORDER_DIR)/$${level}_pin_order.csv \
	    $(PIN_ORDER_OPENROAD) scripts/pin_order.tcl > $(PIN_ORDER_DIR)/$${level}_pin_order.log 2>&1 \
	    || { grep -h "PIN ORDER" $(PIN_ORDER_DIR)/$${level}_pin_order.log || tail -3 $(PIN_ORDER_DIR)/$${level}_pin_order.log; exit 1; }; \
	  env PIN_DB=build/flow/$$level/final.odb PIN_ORDER_IN=$(PIN_ORDER_DIR)/$${level}_pin_order.csv \
	    $(PIN_ORDER_OPENROAD) scripts/pin_order.tcl >> $(PIN_ORDER_DIR)/$${level}_pin_order.log 2>&1 \
	    || { grep -h "PIN ORDER" $(PIN_ORDER_DIR)/$${level}_pin_order.log || tail -3 $(PIN_ORDER_DIR)/$${level}_pin_order.log; exit 1; }; \
	  grep -h "PIN ORDER" $(PIN_ORDER_DIR)/$${level}_pin_order.log; \
	done

pin-order-bad: pin-order
	@env IN=build/flow/ni_top/final.odb OUT=$(PIN_ORDER_DIR)/moved_pin.odb PIN='rt_inj_flit[7]' \
	  $(PIN_ORDER_OPENROAD) scripts/move_pin.tcl > $(PIN_ORDER_DIR)/moved_pin.log 2>&1 \
	  || { echo "pin-order-bad: the moved pin could not be made"; tail -3 $(PIN_ORDER_DIR)/moved_pin.log; exit 1; }
	@if env PIN_DB=$(PIN_ORDER_DIR)/moved_pin.odb PIN_ORDER_IN=$(PIN_ORDER_DIR)/ni_top_pin_order.csv \
	    $(PIN_ORDER_OPENROAD) scripts/pin_order.tcl > $(PIN_ORDER_DIR)/moved_pin_check.log 2>&1; then \
	  echo "pin-order-bad: FAIL, a moved pin passed"; exit 1; \
	elif grep -q "PIN ORDER FAIL 1 pins differ, such as rt_inj_flit\[7\]" $(PIN_ORDER_DIR)/moved_pin_check.log; then \
	  echo "pin-order-bad: fails as expected: $$(grep -h 'PIN ORDER FAIL' $(PIN_ORDER_DIR)/moved_pin_check.log)"; \
	else \
	  echo "pin-order-bad: FAIL, it failed for another reason"; tail -3 $(PIN_ORDER_DIR)/moved_pin_check.log; exit 1; \
	fi
