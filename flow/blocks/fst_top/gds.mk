# Top GDS: make fst_top-gds
# The final DEF with the partitions' own GDS, the sensor's black-box view and the kit's cells. The SRAMs stay
# empty cells inside the banks, as in the partitions' own GDS.

TOP_GDS_BLOCKS = $(PARTITION_ROOT)/fst_bank/6_final.gds $(PARTITION_ROOT)/fst_front/6_final.gds views/fst_sensor.gds
TOP_GDS_LEFS = $(PARTITION_ROOT)/fst_bank/abstract/fst_bank.lef $(PARTITION_ROOT)/fst_front/abstract/fst_front.lef \
	views/fst_sensor.lef

# KLayout only warns when a DEF names a macro that no LEF gives, and then places a mirrored block as if it had no
# size, so that warning stops the rule.
build/fst_top/6_final.gds: build/fst_top/6_final.odb flow/lib/gds.py $(TOP_GDS_BLOCKS) $(TOP_GDS_LEFS)
	@mkdir -p build/fst_top/logs
	GDS_FILES="$(TOP_GDS_BLOCKS)" GDS_LEFS="$(TOP_GDS_LEFS)" $(PYTHON_KLAYOUT) flow/lib/gds.py build/fst_top/6_final.def \
		$@ fst_top > build/fst_top/logs/gds.log 2>&1 || { rm -f $@; tail -20 build/fst_top/logs/gds.log; exit 1; }
	@if grep 'Macro not found' build/fst_top/logs/gds.log; then rm -f $@; exit 1; fi
	@tail -1 build/fst_top/logs/gds.log

.PHONY: fst_top-gds
fst_top-gds: build/fst_top/6_final.gds
