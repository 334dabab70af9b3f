# Further passes of the top's physical ECO (fix3 to fix6), each on the pass
# before, with the same recipe as fix and fix2 (flow/flow.mk). No final
# stage uses them, and neither the build nor CI reads this file. Top B's
# final database came from its third pass at commit b0b4ecc (RTL-repair
# run); the clean-build run tried a third pass of top B at commit 4b6c163
# and kept its second. Run one with
#
#   make -f Makefile -f flow/extra_passes.mk fix3 LEVEL=zrwa_top REVISION=b

.PHONY: fix3 fix4 fix5 fix6
fix3: build/$(DESIGN)/fix3/fix3.odb
fix4: build/$(DESIGN)/fix4/fix4.odb
fix5: build/$(DESIGN)/fix5/fix5.odb
fix6: build/$(DESIGN)/fix6/fix6.odb

build/%/fix3/fix3.odb: build/%/fix2/fix2.odb $(FIX_SCRIPTS)
	$(call fix_recipe,$*,fix2,build/$*/fix2/fix2.odb)
build/%/fix4/fix4.odb: build/%/fix3/fix3.odb $(FIX_SCRIPTS)
	$(call fix_recipe,$*,fix3,build/$*/fix3/fix3.odb)
build/%/fix5/fix5.odb: build/%/fix4/fix4.odb $(FIX_SCRIPTS)
	$(call fix_recipe,$*,fix4,build/$*/fix4/fix4.odb)
build/%/fix6/fix6.odb: build/%/fix5/fix5.odb $(FIX_SCRIPTS)
	$(call fix_recipe,$*,fix5,build/$*/fix5/fix5.odb)
