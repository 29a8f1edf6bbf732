s/(!request\.valid | !commandLast)/!request.valid/
