# PICTURES
# Release 1.4's routed top, drawn as release 1.3's.
runs/release-1.4-top.png: runs/release-1.4-%.png: $(R14_DIR)/pnr-%/6_final.def flow/image.tcl
	$(call draw_layout,$(R14_DIR)/pnr-$*,6_final)

# The nets that differ between release 1.3's top and release 1.4's, over the placement, and
# a zoom on the changed ports and the hit clusters (flow/change_map.py). The legend's text
# needs Qt's fonts, so KLayout runs with -z rather than the database-only -zz.
runs/changes-1.4-top.png runs/changes-1.4-top-zoom.png &: $(R14_DIR)/pnr-top/6_final.def $(SPARE_DIR)/pnr-top/6_final.def \
  flow/change_map.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/change_map.py -rd layout_def=$< \
	  -rd before=$(SPARE_DIR)/pnr-top/6_final.def -rd spares=$(R14_DIR)/pnr-top/spares.csv \
	  -rd lefs="$(SPARE_MAP_LEFS) $(subst build/,$(R14_DIR)/,$(PARTITION_LEFS_top))" \
	  -rd out=runs/changes-1.4-top.png -rd zoom=runs/changes-1.4-top-zoom.png > $(R14_DIR)/pnr-top/change_map.log 2>&1 \
	  || { tail -n 20 $(R14_DIR)/pnr-top/change_map.log; exit 1; }
	grep '^change_map:' $(R14_DIR)/pnr-top/change_map.log

r14-images: runs/release-1.4-top.png runs/changes-1.4-top.png runs/changes-1.4-top-zoom.png
.PHONY: r14-images
