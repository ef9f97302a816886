# ECO revision of the testbench: the frozen bench with the lower-bound patch applied, in build/eco/tb
.PHONY: eco-tb
eco-tb: build/eco/tb.stamp

ECO_TB_PATCHES := eco/lower_bound_tb.patch

build/eco/tb.stamp: $(wildcard tb/*.sv tb/*.f tb/models/*) $(ECO_TB_PATCHES)
	rm -rf build/eco/tb && mkdir -p build/eco
	cp -r tb build/eco/tb
	for patch in $(ECO_TB_PATCHES); do patch -s -d build/eco -p1 < $$patch || exit 1; done
	touch $@
