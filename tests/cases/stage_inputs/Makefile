# A stage whose stamp leaves out a file that its script sources (flow/demo/helper.tcl)
BUILD := build

define stamp
	md5sum $(filter-out FORCE,$^) > $@
endef

$(BUILD)/demo/stage.md5: flow/demo/stage.tcl flow/lib/setup.tcl FORCE
	$(stamp)

$(BUILD)/demo/1_stage.odb: $(BUILD)/demo/stage.md5
	openroad -exit flow/demo/stage.tcl

.PHONY: FORCE
