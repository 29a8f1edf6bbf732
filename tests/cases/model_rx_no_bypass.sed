s/^        operand := writeEntry;$/        operand := readData;/
