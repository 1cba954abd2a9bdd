# the clock network of the released layout for the README, its routed wires
# coloured by unit gate
CLOCK_PICTURE = doc/clock_network$(if $(IMPL),_$(IMPL)).png
CLOCK_PICTURE_FAULTS = $(BUILD)/picture_faults
.PHONY: picture-clock picture-clock-fails
picture-clock: $(CLOCK_PICTURE)
$(CLOCK_PICTURE): $(RELEASE_FINAL)/final.def scripts/clock_picture.py
	$(KLAYOUT) -r scripts/clock_picture.py -rd def_file=$< -rd png_file=$@ 2>&1 | tee $(LOGS)/picture_clock.log

# the moment unit's gate under another name, which must stop the picture
$(CLOCK_PICTURE_FAULTS)/gate_renamed.def: $(RELEASE_FINAL)/final.def
	@mkdir -p $(@D)
	sed 's/u_moment_unit\.u_clock_gate\.u_cell/u_moment_unit.u_clock_gate.u_renamed/g' $< > $@

picture-clock-fails: $(CLOCK_PICTURE_FAULTS)/gate_renamed.def scripts/clock_picture.py
	! $(KLAYOUT) -r scripts/clock_picture.py -rd def_file=$< -rd png_file=$(CLOCK_PICTURE_FAULTS)/gate_renamed.png \
	  > $(CLOCK_PICTURE_FAULTS)/gate_renamed.txt 2>&1
	grep '^ERROR clock picture: unit gate u_moment_unit.u_clock_gate.u_cell not found' $(CLOCK_PICTURE_FAULTS)/gate_renamed.txt
