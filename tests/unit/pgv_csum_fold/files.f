rtl/pgv_csum_fold.sv
tests/unit/models/pgv_content_pkg.sv
tests/unit/pgv_csum_fold/tb_pgv_csum_fold.sv
