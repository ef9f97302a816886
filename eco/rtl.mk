# ECO revision sources: the grade's RTL with the lower-bound patch applied, in the grade's eco/rtl
.PHONY: eco-rtl
eco-rtl: $(B)/eco/rtl.stamp

ECO_RTL_PATCHES := eco/lower_bound_rtl.patch

$(B)/eco/rtl.stamp: $(RTL) $(GRADE_RTL_STAMP) $(ECO_RTL_PATCHES)
	rm -rf $(B)/eco/rtl && mkdir -p $(B)/eco
	cp -r $(GRADE_RTL) $(B)/eco/rtl
	for patch in $(ECO_RTL_PATCHES); do patch -s -d $(B)/eco -p1 < $$patch || exit 1; done
	touch $@
