# Spare-cell checks and pictures of the routed levels

SPARES := $(BUILD)/spares
SPARES_REACH := 15
SPARES_SHARE_MAX := 2.5
SPARES_LANE_LEFS = $(CELL_LEFS) $(SRAM_LEF)
SPARES_ENGINE_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(ENGINE_LANE_LEF)

# Check one level, or stop if an input is missing
# $(1) level, $(2) level folder, $(3) LEFs, $(4) cluster multiple, $(5) flops a cluster
define spares_check
echo "$(1): spare check of $(2)/6_final.def"; \
missing=0; \
for file in $(2)/6_final.def $(2)/reports/spares.txt $(3); do \
	test -f $$file || { echo "$(1): no $$file"; missing=1; }; \
done; \
if [ $$missing = 1 ]; then \
	echo "$(1): spares: FAILED, inputs missing"; status=1; \
else \
	python3 scripts/check_spares.py $(2)/6_final.def --table $(2)/reports/spares.txt --lef $(3) \
		--level $(1) --reach $(SPARES_REACH) --share-max $(SPARES_SHARE_MAX) --multiple $(4) --flops $(5) \
		--out $(SPARES)/$(1) | sed 's/^/$(1): /' || status=1; \
fi
endef

# Check both levels as they stand, so that a failure of the first still shows the second
.PHONY: check-spares
check-spares:
	@status=0; \
	$(call spares_check,ina_lane,$(LANE),$(SPARES_LANE_LEFS),8,1); \
	$(call spares_check,ina_engine,$(ENGINE),$(SPARES_ENGINE_LEFS),1,2); \
	exit $$status

# Damage copies of the partition's routed DEF and expect the check to name each damage
# The intact run gives the clusters' centres. The moved register goes to the point of the die
# that lies farthest from every centre, or off the die if no point lies over the reach.
SPARES_SELFTEST := $(SPARES)/selftest
SPARES_SELFTEST_DEF := $(LANE)/6_final.def
SPARES_SELFTEST_TABLE := $(LANE)/reports/spares.txt
SPARES_SELFTEST_RUN = python3 scripts/check_spares.py --table $(SPARES_SELFTEST_TABLE) \
	--lef $(SPARES_LANE_LEFS) --level ina_lane --reach $(SPARES_REACH) --share-max $(SPARES_SHARE_MAX) \
	--multiple 8 --flops 1

.PHONY: check-spares-selftest
check-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@for file in $(SPARES_SELFTEST_DEF) $(SPARES_SELFTEST_TABLE); do \
		test -f $$file || { echo "check-spares-selftest: FAIL, no $$file"; exit 1; }; \
	done
	@echo "spares selftest: intact run on $(SPARES_SELFTEST_DEF)"
	@status=0; \
	$(SPARES_SELFTEST_RUN) $(SPARES_SELFTEST_DEF) --out $(SPARES_SELFTEST)/intact \
		> $(SPARES_SELFTEST)/intact.log || status=$$?; \
	tail -1 $(SPARES_SELFTEST)/intact.log | sed 's/^/spares selftest: intact: /'; \
	test $$status -le 1 || { echo "check-spares-selftest: FAIL, the intact run could not run"; exit 1; }
	@routed=$(SPARES_SELFTEST)/intact/spares_routed.txt; \
	read units x0 y0 x1 y1 < <(awk '$$1 == "UNITS" { units = $$4 } \
		$$1 == "DIEAREA" { print units, $$3, $$4, $$7, $$8; exit }' $(SPARES_SELFTEST_DEF)); \
	read spot_x spot_y spot_x_um spot_y_um far < <(awk -v units=$$units -v x0=$$x0 -v y0=$$y0 -v x1=$$x1 -v y1=$$y1 \
		-v reach=$(SPARES_REACH) 'BEGIN { n = 0 } $$1 !~ /^#/ { x[n] = $$2; y[n] = $$3; n++ } \
		END { best = -1; \
			for (px = x0 / units + 1; px <= x1 / units - 2; px += 0.5) \
				for (py = y0 / units + 1; py <= y1 / units - 1; py += 0.5) { \
					near = 1e9; \
					for (i = 0; i < n; i++) { \
						d = (px > x[i] ? px - x[i] : x[i] - px) + (py > y[i] ? py - y[i] : y[i] - py); \
						if (d < near) near = d }; \
					if (near > best) { best = near; bx = px; by = py } }; \
			if (best < reach + 5) { bx = x0 / units - 20; by = y0 / units - 20 }; \
			printf "%d %d %.2f %.2f %.2f\n", bx * units, by * units, bx, by, best }' $$routed); \
	echo "spares selftest: a register moves to ($$spot_x_um, $$spot_y_um) um, the die's farthest point lies $$far um from a cluster"; \
	awk -v spot_x=$$spot_x -v spot_y=$$spot_y -v named=$(SPARES_SELFTEST)/moved.txt \
		'$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
		inside && !moved && $$1 == "-" && $$3 ~ /^SDFH/ && $$2 !~ /^spare_/ { \
			for (i = 4; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") { $$(i + 2) = spot_x; $$(i + 3) = spot_y; moved = 1 }; \
			if (moved) print $$2 > named } \
		{ print } END { exit !moved }' $(SPARES_SELFTEST_DEF) > $(SPARES_SELFTEST)/far_register.def
	@tie=$$(awk '$$1 !~ /^#/ { for (i = 8; i < NF; i += 2) if ($$(i + 1) ~ /^TIELO/) { print $$i; exit } }' \
		$(SPARES_SELFTEST)/intact/spares_routed.txt); \
	echo "spares selftest: the wiring of the net on $$tie/L is stripped"; \
	awk -v pin="( $$tie L )" -v named=$(SPARES_SELFTEST)/stripped.txt \
		'$$1 == "NETS" { inside = 1 } $$1 == "END" && $$2 == "NETS" { inside = 0 } \
		inside && $$1 == "-" { net = $$2; tied = 0 } \
		inside && index($$0, pin) { tied = 1; print net > named } \
		tied && ($$1 == "NEW" || ($$1 == "+" && $$2 == "ROUTED")) { stripped = 1; if ($$NF == ";") print "      ;"; next } \
		{ print } END { exit !stripped }' $(SPARES_SELFTEST_DEF) > $(SPARES_SELFTEST)/bare_tie.def
	@gate=$$(awk '$$1 !~ /^#/ { for (i = 8; i < NF; i += 2) if ($$(i + 1) ~ /^INV/) { print $$i; exit } }' \
		$(SPARES_SELFTEST)/intact/spares_routed.txt); \
	echo "spares selftest: $$gate/Y joins the first signal net"; \
	awk -v pin="( $$gate Y )" '$$1 == "NETS" { inside = 1 } \
		inside && !joined && $$1 == "-" && $$2 !~ /^spare_/ { if (sub(/ \(/, " " pin " (")) joined = 1 } \
		{ print } END { exit !joined }' $(SPARES_SELFTEST_DEF) > $(SPARES_SELFTEST)/joined_output.def; \
	echo "$$gate" > $(SPARES_SELFTEST)/joined.txt
	@gate=$$(awk '$$1 !~ /^#/ { for (i = 8; i < NF; i += 2) if ($$(i + 1) ~ /^NAND2/) { print $$i; exit } }' \
		$(SPARES_SELFTEST)/intact/spares_routed.txt); \
	units=$$(awk '$$1 == "UNITS" { print $$4; exit }' $(SPARES_SELFTEST_DEF)); \
	echo "spares selftest: $$gate moves 10 um along its row, off the wires that reach its inputs"; \
	awk -v cell=$$gate -v shift=$$(( 10 * units )) '$$1 == "COMPONENTS" { inside = 1 } \
		$$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
		inside && $$1 == "-" && $$2 == cell { for (i = 4; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") { \
			$$(i + 2) += shift; moved = 1 } } \
		{ print } END { exit !moved }' $(SPARES_SELFTEST_DEF) > $(SPARES_SELFTEST)/unreached_pin.def; \
	echo "$$gate" > $(SPARES_SELFTEST)/unreached.txt
	@echo "spares selftest: a copy cut in half"
	@head -n $$(( $$(wc -l < $(SPARES_SELFTEST_DEF)) / 2 )) $(SPARES_SELFTEST_DEF) > $(SPARES_SELFTEST)/cut.def
	@register=$$(cat $(SPARES_SELFTEST)/moved.txt); \
	tie_net=$$(cat $(SPARES_SELFTEST)/stripped.txt); \
	gate=$$(cat $(SPARES_SELFTEST)/joined.txt); \
	unreached=$$(cat $(SPARES_SELFTEST)/unreached.txt); \
	result=PASS; \
	for damage in far_register bare_tie joined_output unreached_pin cut; do \
		case $$damage in \
			far_register) expected=1; named="problem: register $$register at"; detail="" ;; \
			bare_tie) expected=1; named="problem: tie net $$tie_net of"; detail="has no routed wire" ;; \
			joined_output) expected=1; named="problem: output $$gate/Y of"; detail="is not open" ;; \
			unreached_pin) expected=1; named="lands on $$unreached/A of"; detail="problem: no wire of" ;; \
			cut) expected=2; named="spares: FAILED, the check could not run"; detail="" ;; \
		esac; \
		status=0; \
		$(SPARES_SELFTEST_RUN) $(SPARES_SELFTEST)/$$damage.def --out $(SPARES_SELFTEST)/$$damage \
			> $(SPARES_SELFTEST)/$$damage.log || status=$$?; \
		if [ $$damage = cut ]; then tail -2 $(SPARES_SELFTEST)/$$damage.log | head -1; \
		else { grep -F -- "$$named" $(SPARES_SELFTEST)/$$damage.log || true; } | head -1; fi \
			| sed "s/^/spares selftest: $$damage: /"; \
		tail -1 $(SPARES_SELFTEST)/$$damage.log | sed "s/^/spares selftest: $$damage: /"; \
		if [ $$status -ne $$expected ]; then \
			echo "spares selftest: $$damage: FAIL, the check exited $$status, not $$expected"; result=FAIL; \
		elif ! grep -F -- "$$named" $(SPARES_SELFTEST)/$$damage.log | grep -qF -- "$$detail"; then \
			echo "spares selftest: $$damage: FAIL, the damage is not named"; result=FAIL; \
		elif grep -F -- "$$named" $(SPARES_SELFTEST)/intact.log | grep -qF -- "$$detail"; then \
			echo "spares selftest: $$damage: FAIL, the intact run names it too"; result=FAIL; \
		else \
			echo "spares selftest: $$damage: PASS"; \
		fi; \
	done; \
	echo "check-spares-selftest: $$result"; \
	test $$result = PASS

# Pictures of both levels with every cluster of the check's routed table
SPARES_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(1) level, $(2) level folder, $(3) LEFs, $(4) width in pixels
define spares_picture
for file in $(2)/6_final.def $(SPARES)/$(1)/spares_routed.txt; do \
	test -f $$file || { echo "$(1): no $$file, run make check-spares first"; exit 1; }; \
done; \
echo "$(1): spare picture"; \
$(KLAYOUT) -zz -r scripts/draw_spares.py -rd def=$(2)/6_final.def -rd table=$(SPARES)/$(1)/spares_routed.txt \
	-rd lefs='$(TECH_LEF) $(3)' -rd tech=$(SPARES_TECH) -rd image=$(SPARES)/$(1)_spares.png -rd width=$(4) \
	> $(SPARES)/$(1)_picture.log 2>&1 || { tail -5 $(SPARES)/$(1)_picture.log; exit 1; }; \
grep '^spares picture: ' $(SPARES)/$(1)_picture.log | sed 's/^/$(1): /'
endef

.PHONY: spare-pictures
spare-pictures:
	@$(call spares_picture,ina_lane,$(LANE),$(SPARES_LANE_LEFS),1200)
	@$(call spares_picture,ina_engine,$(ENGINE),$(SPARES_ENGINE_LEFS),2400)
