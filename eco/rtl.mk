# ECO revision sources: the frozen RTL with the lower-bound patch applied, in build/eco/rtl
.PHONY: eco-rtl
eco-rtl: build/eco/rtl.stamp

ECO_RTL_PATCHES := eco/lower_bound_rtl.patch

build/eco/rtl.stamp: $(RTL) $(ECO_RTL_PATCHES)
	rm -rf build/eco/rtl && mkdir -p build/eco
	cp -r rtl build/eco/rtl
	for patch in $(ECO_RTL_PATCHES); do patch -s -d build/eco -p1 < $$patch || exit 1; done
	touch $@
