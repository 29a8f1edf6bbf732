# BUMP SOURCE POINTS
# signoff/ni_top.power.toml holds the [power] sources of both tops. It is printed from the top's
# power grid and must match the grid that the flow builds, so the check prints it again from the
# pdn stage and compares. The bad input is the committed file with one VSS point moved by 4 um.
POWER_SOURCES_DIR  ?= build/power_sources
POWER_SOURCES_FILE := signoff/ni_top.power.toml
POWER_SOURCES_DB   ?= $(TOP_OUT)/pdn.odb

.PHONY: power-sources power-sources-check power-sources-check-bad
$(POWER_SOURCES_DIR)/ni_top.power.toml: $(POWER_SOURCES_DB) scripts/bump_sources.tcl
	@mkdir -p $(@D)
	echo "read_db $(POWER_SOURCES_DB); source scripts/bump_sources.tcl" > $(@D)/print.tcl
	openroad -exit -no_init -threads 1 $(@D)/print.tcl > $(@D)/print.log 2>&1 || { tail -5 $(@D)/print.log; exit 1; }
	{ sed -n '1,/^\[power\]/p' $(POWER_SOURCES_FILE); sed -n '/^# VDD:/,$$p' $(@D)/print.log; } > $@.part
	grep -q '^sources.VSS' $@.part || { echo "power-sources: no VSS list printed, see $(@D)/print.log"; exit 1; }
	mv $@.part $@

# Writes the printed lists into the committed file
power-sources: $(POWER_SOURCES_DIR)/ni_top.power.toml
	cp $< $(POWER_SOURCES_FILE)

power-sources-check: $(POWER_SOURCES_DIR)/ni_top.power.toml
	@cmp -s $< $(POWER_SOURCES_FILE) && echo "POWER SOURCES MATCH the grid of $(POWER_SOURCES_DB)" || \
	  { diff $< $(POWER_SOURCES_FILE) | head -5; echo "POWER SOURCES DIFFER from $(POWER_SOURCES_DB)"; exit 1; }

power-sources-check-bad: $(POWER_SOURCES_DIR)/ni_top.power.toml
	@sed '0,/\["M9", \([0-9.]*\), \([0-9]*\)\.0\]/s//["M9", \1, 999.0]/' $(POWER_SOURCES_FILE) > $(POWER_SOURCES_DIR)/moved.toml
	@! cmp -s $(POWER_SOURCES_DIR)/moved.toml $(POWER_SOURCES_FILE) || { echo "power-sources-check-bad: the bad input equals the file"; exit 1; }
	@cmp -s $< $(POWER_SOURCES_DIR)/moved.toml && { echo "power-sources-check-bad: a moved point passed"; exit 1; } || \
	  echo "power-sources-check-bad: a moved point fails as it must"
