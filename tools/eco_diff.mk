# ------------------------------------------------------------------
# eco_diff.mk  Gate-level difference of the change with eqcheck
# ------------------------------------------------------------------

ECO_DIFF_DIR := build/eco/difference

.PHONY: eco-difference

# The frozen synthesized netlist against the resynthesized patched RTL,
# registers paired by name. The new register gets a stand-in in the
# frozen copy, so that every point that reads it is compared; the
# points that differ are the function the change must carry. The macro
# boxes come from the reference of the patched RTL.
eco-difference: $(ECO_DIR)/synth.stamp
	@work=$$(realpath -m $(ECO_DIFF_DIR)); rm -rf $$work; mkdir -p $$work/inputs; \
	gatesyn ref --top platte_agu $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    -o $$work/inputs/boxes.v $(shell cat $(ECO_TREE)/files.f) > $$work/ref.log 2>&1 \
	    || { tail -5 $$work/ref.log; echo "FAIL  eco-difference  no boxes of the patched RTL"; exit 1; }; \
	cp $(ECO_SYNTH_V) $$work/inputs/golden.v; \
	python3 eco/probe_registers.py --golden $$work/inputs/golden.v --candidate $(FLOW_DIR)/synth.v \
	    --output $$work/inputs/candidate.v --list $$work/new_registers.txt || exit 1; \
	liberty=$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//'); \
	sed -e "s|@LIBERTY@|$$liberty|" tools/eco_diff_job.yaml > $$work/job.yaml; \
	( cd $$work && eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status ); \
	python3 -c 'import json, sys; \
	    report = json.load(open(sys.argv[1])); diagnosis = report.get("diagnosis") or {}; \
	    failing = diagnosis.get("failing") or []; \
	    sys.exit("FAIL  eco-difference  no list of differing points (verdict %s)" % report.get("verdict")) if not failing else None; \
	    open(sys.argv[2], "w").write("".join(item["golden"] + "\n" for item in failing)); \
	    print("PASS  eco-difference  %d compare points differ: %s" % \
	          (len(failing), ", ".join(item["golden"].split(":")[0] for item in failing)))' \
	    $$work/report.json $$work/points.txt
	@grep -h 'Verdict' $(ECO_DIFF_DIR)/eqcheck.out | tail -1 | sed 's/.*Verdict: /  /'
