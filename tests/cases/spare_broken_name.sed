s/\bspare_nand2_core07\b/spare_nand_core07/g
