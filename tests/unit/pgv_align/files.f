rtl/pgv_align.sv
tests/unit/models/pgv_content_pkg.sv
tests/unit/pgv_align/tb_pgv_align.sv
