b3869d79a5b24529d8d17e49b343f6eb355c77092c24c57e4f5d1c9cda7dede0  a_def
37da257a619eb5c9813fad824fe622350fbcecab99b97692ffbe3f91286cfc9e  a_gds
b3869d79a5b24529d8d17e49b343f6eb355c77092c24c57e4f5d1c9cda7dede0  b_def
37da257a619eb5c9813fad824fe622350fbcecab99b97692ffbe3f91286cfc9e  b_gds
