# IR sum across the levels

.PHONY: check-ir-sum

IR_TOP_REPORT = build/signoff/adm_top/report.json
IR_PIPE_REPORT = build/signoff/adm_pipe/report.json
IR_POOL_REPORT = build/signoff/adm_pool/report.json

check-ir-sum:
	@python3 tests/ir_sum.py --top $(IR_TOP_REPORT) --pipe $(IR_PIPE_REPORT) --pool $(IR_POOL_REPORT)
