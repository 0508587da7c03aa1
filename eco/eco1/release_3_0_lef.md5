# Generated: md5sum of release 3.0's hand-off LEF (make views on run r24's final database); do not edit.
5c86c769d3867534d59f8835f67daf33  judith_bsf.lef
