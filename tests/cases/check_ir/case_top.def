case_top layout placeholder
