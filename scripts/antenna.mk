# Antenna check of the final GDS of each level with a stricter copy of the
# kit's KLayout antenna deck. Included by the root Makefile.

BUILD ?= build
ANTENNA_BUILD ?= $(BUILD)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_PYTHON ?= python3
ANTENNA_LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_KLAYOUT ?= klayout
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_BUILD)/antenna_strict.drc

# layout to check, build/LEVEL/final.gds unless ANTENNA_GDS is given
antenna_gds = $(or $(ANTENNA_GDS),$(BUILD)/$(1)/final.gds)

# The kit's deck takes any diffusion on a gate's net as its protection
# diode, even one that only a higher metal joins, and then allows a ratio of
# 20,000. A partition pin whose driver is reached only through the top's
# wiring therefore passes. The copy counts a layer's area wherever no
# diffusion is joined at or below that layer, and holds every gate to the
# limits without a diode. The ratio limits Ant.a to Ant.f are then taken
# at ANTENNA_LIMIT_SHARE of the kit's, so that a pass leaves that margin on
# every net. Each edit must match as often as planned, or the copy would be
# the kit's deck again.
ANTENNA_LIMIT_SHARE := 0.9
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc scripts/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s/drc_rules\['Ant_\([a-f]\)'\]\.to_f/(drc_rules['Ant_\1'].to_f * $(ANTENNA_LIMIT_SHARE))/" \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
	  if [ "$$(grep -cF -- "$$edit" $<)" != 0 ] || [ "$$(grep -cF -- "$$edit" $@.new)" != 1 ]; then \
	    echo "FAIL: edit of $< did not give exactly one '$$edit'"; rm -f $@.new; exit 1; fi; \
	done
	if [ "$$(grep -c "to_f \* $(ANTENNA_LIMIT_SHARE))" $@.new)" != 6 ]; then \
	  echo "FAIL: edit of $< did not scale the six ratio limits"; rm -f $@.new; exit 1; fi
	mv $@.new $@

# Runs the deck on a copy of the layout and writes DIR/antenna.rpt, which
# ends in PASS or FAIL. Exits 0 on a pass, 1 on markers, 2 when the run or
# its database failed.
# $(call antenna_run,GDS,TOPCELL,DIR)
antenna_run = mkdir -p $(3) && rm -f $(3)/layout.gds $(3)/antenna.lyrdb $(3)/antenna.rpt || exit 2; \
	if [ ! -s $(1) ]; then echo "FAIL: no layout $(1)" | tee $(3)/antenna.rpt; exit 2; fi; \
	cp $(1) $(3)/layout.gds || exit 2; \
	start=$$(date +%s); \
	$(ANTENNA_KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(abspath $(3))/layout.gds -rd topcell=$(2) \
	  -rd threads=$(ANTENNA_THREADS) -rd run_mode=deep -rd report=$(abspath $(3))/antenna.lyrdb > $(3)/klayout.log 2>&1; \
	status=$$?; \
	$(ANTENNA_PYTHON) scripts/antenna_report.py $(3)/antenna.lyrdb $(3)/antenna.rpt --level $(2) --gds $(1) \
	  --log $(3)/klayout.log --status $$status --seconds $$(( $$(date +%s) - start ))

.PHONY: check-antenna check-antenna-rcu_channel check-antenna-elnath_rcu check-antenna-bad
check-antenna: check-antenna-rcu_channel check-antenna-elnath_rcu

check-antenna-rcu_channel check-antenna-elnath_rcu: check-antenna-%: $(ANTENNA_DECK)
	$(call antenna_run,$(call antenna_gds,$*),$*,$(ANTENNA_BUILD)/$*)

# The bad case must fail with markers on both of its gates, the floating one
# and the partition input that the kit's deck passes, not on a crash or an
# unread database.
ANTENNA_BAD := $(ANTENNA_BUILD)/bad

check-antenna-bad: $(ANTENNA_DECK) tests/cases/antenna_bad.py
	mkdir -p $(ANTENNA_BAD)
	$(ANTENNA_LAYOUT_PYTHON) tests/cases/antenna_bad.py $(ANTENNA_BAD)/antenna_bad.gds
	$(call antenna_run,$(ANTENNA_BAD)/antenna_bad.gds,antenna_bad,$(ANTENNA_BAD)/run); \
	status=$$?; \
	report=$(ANTENNA_BAD)/run/antenna.rpt; \
	if [ $$status = 1 ] && grep -qE '^FAIL: [1-9][0-9]* antenna markers$$' $$report && \
	    grep -qE '^Ant\.b_Metal2 +[0-9.]+ +180 +0\.500 +0\.250 +antenna_bad$$' $$report && \
	    grep -qE '^Ant\.b_Metal2 +[0-9.]+ +180 +9\.500 +20\.250 +antenna_bad$$' $$report; then \
	  echo "PASS: the check fails both gates of antenna_bad"; \
	else \
	  echo "FAIL: expected Ant.b_Metal2 markers on both gates of antenna_bad, the check exited $$status"; exit 1; \
	fi
