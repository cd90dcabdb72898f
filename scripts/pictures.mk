# Floorplan pictures: make LEVEL-floorplan-picture draws the latest stage database of a level, with its macros,
# keep-outs and cells coloured by group, into build/LEVEL/reports/LEVEL_floorplan.png

FLOORPLAN_PICTURES := $(addsuffix -floorplan-picture,fst_bank fst_front fst_top)

.PHONY: $(FLOORPLAN_PICTURES)
$(FLOORPLAN_PICTURES): %-floorplan-picture:
	@mkdir -p build/$*/reports build/$*/logs
	@database=$$(ls -t build/$*/[2-6]_*.odb 2>/dev/null | head -1); \
	  test -n "$$database" || { echo "$*: no stage database in build/$*"; exit 1; }; \
	  DATABASE=$$database OUT=build/$*/reports/floorplan_picture.txt $(OPENROAD) scripts/floorplan_dump.tcl \
	    > build/$*/logs/floorplan_picture.log 2>&1 \
	  && QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) scripts/floorplan_picture.py build/$*/reports/floorplan_picture.txt \
	    build/$*/reports/$*_floorplan.png $$(basename $$database .odb) >> build/$*/logs/floorplan_picture.log 2>&1 \
	  || { tail -20 build/$*/logs/floorplan_picture.log; exit 1; }; \
	  echo "$*: floorplan picture of $$database in build/$*/reports/$*_floorplan.png"; \
	  grep -A20 '^floorplan picture:' build/$*/logs/floorplan_picture.log
