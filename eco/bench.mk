# ECO revision of the testbench: the frozen bench with the lower-bound patch applied, in $(B)/eco/tb
.PHONY: eco-tb
eco-tb: $(B)/eco/tb.stamp

ECO_TB_PATCHES := eco/lower_bound_tb.patch

$(B)/eco/tb.stamp: $(wildcard tb/*.sv tb/*.f tb/models/*) $(ECO_TB_PATCHES)
	rm -rf $(B)/eco/tb && mkdir -p $(B)/eco
	cp -r tb $(B)/eco/tb
	for patch in $(ECO_TB_PATCHES); do patch -s -d $(B)/eco -p1 < $$patch || exit 1; done
	touch $@

# Both revisions' RTL under the ECO bench at the tile level, one run at a time. Every run passes on the
# patched RTL. On the base RTL every run that sets opcode bit 1 on a key equal to a separator must fail,
# which shows that these runs tell the revisions apart. Workload and hotleaf never set bit 1.
ECO_CROSS_RUNS := workload step range miss backpressure reset_clk reset_cfg config errors interleave hotleaf random
ECO_BIT_1_FREE := workload hotleaf

.PHONY: eco-bench-cross
eco-bench-cross: $(B)/eco/rtl.stamp $(B)/eco/tb.stamp
	rm -rf $(B)/eco/cross && mkdir -p $(B)/eco/cross
	sed -e 's#^tb/btl_\(axi\|cfg\|tile_tb\)#$(B)/eco/tb/btl_\1#' tb/btl_tile_tb.f > $(B)/eco/cross/base.f
	sed -e 's#^rtl/#$(B)/eco/rtl/#' $(B)/eco/cross/base.f > $(B)/eco/cross/eco.f
	@for revision in eco base; do \
	  for run in $(ECO_CROSS_RUNS); do \
	    log=$(B)/eco/cross/$$revision.$$run.log; \
	    verdict=pass; \
	    $(call bench_sim,$(B)/eco/cross/$$revision.f) +test=$$run +eco +period_ns=1.0 > $$log 2>&1 || verdict=fail; \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || verdict=fail; \
	    echo "$$revision $$run $$verdict $$(grep -c 'BENCH FAIL' $$log)"; \
	  done; \
	done | tee $(B)/eco/cross/summary.txt
	@awk -v free="$(ECO_BIT_1_FREE)" 'BEGIN { split(free, list, " "); for (i in list) bit_free[list[i]] = 1 } \
	  $$1 == "eco" && $$3 != "pass" { print "ECO RTL fails " $$2; bad = 1 } \
	  $$1 == "base" && !($$2 in bit_free) && $$3 != "fail" { print "base RTL passes " $$2; bad = 1 } \
	  $$1 == "base" && ($$2 in bit_free) && $$3 != "pass" { print "base RTL fails " $$2; bad = 1 } \
	  END { exit bad }' $(B)/eco/cross/summary.txt
