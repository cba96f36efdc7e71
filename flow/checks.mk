# Floorplan and scan checks of the placed levels

FLOORPLAN_CHECK_LEFS = $(CELL_LEFS) $(SRAM_LEF)
ENGINE_FLOORPLAN_DEF ?= $(ENGINE)/5_place.def
LANE_FLOORPLAN_SPARES ?= $(if $(SPARE_CELLS),--spares $(LANE)/reports/spares.txt)
ENGINE_FLOORPLAN_SPARES ?= $(if $(SPARE_CELLS),--spares $(ENGINE)/reports/spares.txt)

# Run both checks, so that a failure of the first still shows the second
.PHONY: check-floorplan
check-floorplan: lane-place lane-views top-place
	@status=0; \
	echo "ina_lane: floorplan check"; \
	python3 scripts/check_lane_floorplan.py $(LANE)/5_place.def --lef $(FLOORPLAN_CHECK_LEFS) \
		--floorplan-log $(LANE)/logs/3_floorplan.log --settings flow/ina_lane.mk $(LANE_FLOORPLAN_SPARES) \
		| sed 's/^/ina_lane: /' || status=1; \
	echo "ina_engine: floorplan check"; \
	python3 scripts/check_top_floorplan.py $(ENGINE_FLOORPLAN_DEF) --lef $(FLOORPLAN_CHECK_LEFS) \
		--partition-lef $(ENGINE_LANE_LEF) --settings flow/ina_engine.mk --lane-settings flow/ina_lane.mk $(ENGINE_FLOORPLAN_SPARES) \
		| sed 's/^/ina_engine: /' || status=1; \
	exit $$status
